wfg_tile-04: a timing margin for synthesis
==========================================

After the pin columns were moved to clear the Metal4 straps by their centres, the same
settings as run 03 placed with only +0.031 ns of setup slack. The worst paths were the
complex multiply's product sums (``u_cmul.i_re_low`` to ``u_cmul.i_re``, ``u_cmul.q_re`` to
``u_cmul.product_im``) and a CORDIC stage, all within 0.07 ns of each other.

Synthesis had met the clock by its own estimate with 0.10 ns to spare and traded the rest for
area, and it keeps no margin of its own. We now give it a late derate 5% over the layout's
(``SYNTH_MARGIN`` in ``tools/tools.mk``), on cells and nets.

==================== =============== =============== ===============
figure                no margin        5% (kept)        10%
==================== =============== =============== ===============
synthesized cells     10,258           10,362           10,496
synthesized area      144,147 um2      144,872 um2      145,855 um2
placed setup WNS      +0.031 ns        +0.221 ns        +0.256 ns
placed setup TNS      0                0                0
placed cell area      170,209 um2      171,180 um2      170,095 um2
==================== =============== =============== ===============

The 5% margin costs 0.5% of synthesized area and gains about 0.2 ns at placement. Twice the
margin gained little more, which is within the spread between placements. The core grew with
the area to 562.08 x 563.22 um (die 577.44 x 578.34 um), at 54.1% utilization after
placement.

The placed slack is read with the estimates aimed at sign-off (run 02). The same placement
read with the platform's plain layer values gives +0.053 ns, so the two readings differ by
more than the margin, and only a routed and extracted run will tell which is nearer.
