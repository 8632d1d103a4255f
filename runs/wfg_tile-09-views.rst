wfg_tile-09: Liberty views against the sign-off extraction
==========================================================

The project's check of the views (``make check-views CHECK_LEVEL=wfg_tile``) times every port of
the routed tile on the sign-off run's parasitics and compares the figures with the tile's Liberty
views. It failed at every corner: 238 of 763 figures over the allowance of 5% (or 5 ps, 0.5 fF) at
slow, 67 at typical and 105 at fast.

.. code-block:: text

   over: fd_coef_re[14] capacitance: view 42.3 fF, layout 48.3 fF
   over: fd_coef_im[7] setup_fall: view -210.1 ps, layout -225.4 ps, +15.4 ps   (typical)

Two causes added up. The views were written from the flow's one nominal extraction at every corner,
while sign-off extracts the slow corner with the kit's maximum capacitance (12% above nominal) and
the fast corner with its minimum (12% below). Scaling the capacitance alone brought slow to 2
figures over but left typical at 67 and took fast to 253, which showed that the extraction itself
differed. The earlier stages' estimates set the cut layers' resistance in the database, and the
extraction took it from there, so every via had the estimate's resistance rather than the
technology LEF's.

The final stage now sets the cut layers back to the technology LEF's resistance before it extracts,
and each view reads that extraction with the corner's capacitance scale.

============ ============== ==============
corner        figures over   figures over
              before         after
============ ============== ==============
slow          238            2
typical       67             1
fast          105            1
============ ============== ==============

The figures still over are the pin capacitances of ``fd_carrier[3]`` and ``fd_carrier[11]``, 0.5 to
0.6 fF (8 to 9%) above the layout's, which we have not explained yet. The tile's GDS and its
sign-off run are unchanged, since the change touches only the parasitics and the views.
