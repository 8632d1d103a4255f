# SRAMs, modes, port budgets and settings that the release and its ECO round share

# The testbench's own SRAM models plant faults for the memory test and check each macro's BIST
# port. The core that all three share stands in the 256 x 64 file.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = "tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/sram/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"

# The bench takes twelve runs at most, and all twelve are in design.json. The time jump after
# HALT that catches the inverted pair_ready load of u_learner.error_re_negated runs here; the
# sign-off command does not count such a bench at a release (tb/README.rst, Time jumps after HALT).
[[extra_bench]]
top = "arauca_wfg_tb"
files = ["tb/arauca_wfg_tb.sv"]
plusargs = ["+test=learn_jump"]

# modes, both from the one SDC, which reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/arauca_wfg.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arauca_wfg.sdc"]

# clocks from the chip's clock buffers
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

# sync bus from the western neighbour's output buffer
[[timing.port]]
name = "sync_in_*"
driver = "sg13g2_buf_4"

# sync bus into the eastern neighbour's input buffer
[[timing.port]]
name = "sync_out_*"
modes = ["func", "shift"]
load_ff = 5

# scan ports in functional mode, half a period each way
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# other ports, driven and loaded by the chip
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# scan shift, 10 ns each way at 25 MHz, with the same drivers and loads
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 10]
output_ns = [0, 10]
driver = "sg13g2_buf_4"
load_ff = 10

# Each domain's reset asserts at once and is released through its two-stage synchroniser.
# In shift mode scan_mode bypasses the synchronisers, so the tester drives the resets.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous resets, released through wfg_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, and the tester holds the resets while it shifts"

# APB bridge and register bank: a four-phase request and acknowledge, each through a
# two-stage synchroniser, and the core's liveness into clk_apb
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bridge_req", "u_apb.u_regs.core_ack", "u_apb.u_regs.core_alive"]
reason = "request, acknowledge and liveness of the APB bridge, each a level held until the far side answers"

# Address and data are loaded by clk_apb before the request rises, and read data and error by
# clk_core before the acknowledge rises. Neither has a reset, so they stay still until the far
# side has answered, through a reset of either side. Each side loads them once its synchronised
# request or acknowledge arrives.
[[crossing]]
scheme = "qualified"
from = ["u_apb.bridge_addr", "u_apb.bridge_write", "u_apb.bridge_wdata"]
reason = "loaded by clk_apb before the request rises and not reset, so still until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_regs.core_rdata", "u_apb.u_regs.core_err"]
reason = "loaded by clk_core before the acknowledge rises, not reset, and not loaded again while it is up"

[[crossing]]
scheme = "static"
from = ["pos_strap"]
reason = "the position strap is tied on the board and never changes while the instance runs"

# APB addresses are word-aligned, and the bridge takes a transfer in its setup phase, when
# apb_sel rises, so the access phase's enable is read by an assertion alone.
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_enable"]
reason = "word-aligned APB addresses, and a bridge that starts on apb_sel in the setup phase"

# scan chains, stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched through the top's flops and the tiles' own chains after global placement"

# static IR drop
# The top is fed only where the chip's TopMetal2 straps, as the integration notes assume them,
# cross its TopMetal1 pins. The points are generated from the DEF into
# signoff/arauca_wfg.sources.toml (make power-sources).
[power]
mode = "func"
# Every target holds at the slow corner, the drop too.
corner = "slow_1p08V_125C"
