# Woodchuck chip with the error-bound change, an ECO on the frozen chip's database
include = "signoff/woodchuck_eco.limits.toml"
design = "build/bound/src/design.json"
patience = 4

# The patched RTL's synthesis, and the change's own database and GDS, all in
# the flow variant bound (make bound-db)
[files]
synth = "build/flow/results/ihp-sg13g2/woodchuck/bound/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/woodchuck/bound/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/woodchuck/bound/6_final_sealed.gds"

# The change starts from the frozen chip's final database. Its cells are
# only inserted: no frozen logic cell is removed or moved, so nothing is
# listed under except. The fillers that the new cells displace are not
# listed, because the placement comparison passes over cells without signal
# pins. The clock tree is not kept, because the 45 new flops hang on new
# leaf buffers.
[frozen]
start = "build/flow/results/ihp-sg13g2/woodchuck/repair/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = []
reason = "the error-bound change inserts its cells beside the frozen ones and removes or moves none"

# The patched synthesis has 1,870 cells more than the frozen one, 45 of them
# flops (make bound-synth, bound_cells.txt), and the change may add twice
# that.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 3740

# pad views per corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# error line, overlap table, decision line
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/woodchuck_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/woodchuck_shift.sdc"]

# Scan capture: every tree runs from core_clk, so paths between the trees are
# timed for hold. The capture clock and its port budgets come from the limits.
[[mode]]
name = "capture"
sdc = ["constraints/woodchuck_capture.sdc"]

# Scan
# Every flop becomes a scan flop after floorplanning, and the chains are
# stitched after global placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops replace every flop after floorplanning, and the four chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain passes from one clock tree to the next"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released by a two-flop reset synchronizer on each domain's clock"

[[crossing]]
scheme = "synchroniser"
from = ["head_ready"]
reason = "slow level from the head driver into a two-flop synchronizer on head_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pix_fifo.write_gray", "u_core.u_pix_fifo.write_gray[5]_reg", "u_core.u_drop_fifo.write_gray", "u_core.u_drop_fifo.write_gray[4]_reg"]
reason = "Gray-coded write pointers into the reading domain; the top Gray bit (5 of the pixel FIFO's count, 4 of the drop FIFO's) equals the top bit of the binary count, and synthesis keeps that register under its Gray instance name with the binary count's output net, so it is named by instance"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pix_fifo.read_gray", "u_core.u_pix_fifo.read_binary[5]_reg", "u_core.u_drop_fifo.read_gray", "u_core.u_drop_fifo.read_binary[4]_reg"]
reason = "Gray-coded read pointers back into the writing domain; the top Gray bit (5 of the pixel FIFO's count, 4 of the drop FIFO's) equals the top bit of the binary count, and synthesis keeps that register under its binary name"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reset_core.stage2_reg"]
reason = "core-ready level, the core domain's synchronized reset, into the pixel domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_parser.error_reg"]
reason = "core error flag, a level until a register write clears it, into the pixel domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pix_fifo.g_word*", "u_core.u_drop_fifo.g_word*"]
reason = "FIFO words are read only at addresses that the synchronized write pointer shows as written"

# Output pads
# The board load of 10 pF lies above the pads' own Liberty limits (2.1 to
# 6.5 pF, 1.2 ns), though their delay tables reach 30 pF, so the pad pins are
# held to the tables' range.
[[timing.macro_pin]]
name = ["g_drop_d*.u_pad/u_pad/pad", "u_pad_drop_valid/u_pad/pad", "u_pad_drop_clk/u_pad/pad", "u_pad_host_pause/u_pad/pad", "u_pad_host_error/u_pad/pad"]
reason = "sg13g2_IOPadOut16mA drives the specification's 10 pF board load, beyond its Liberty max_capacitance but inside its delay tables"

# Supply
# Every core supply pad has a strap of its own to its ring (flow/scripts/
# pad_straps.tcl), and the grid is fed at those straps, 3 um inside the pad
# end, one point per pad (build/flow/results/.../base/2_pad_feeds.txt). The
# I/O cells' rails between the pads are not modelled.
[power]
sources.VDD = [["TopMetal2", 1294.33, 2255.5], ["TopMetal2", 724.33, 284.5], ["TopMetal2", 1104.33, 284.5], ["TopMetal2", 2054.33, 284.5], ["TopMetal2", 284.5, 1230.88]]
sources.VSS = [["TopMetal1", 1433.31, 2237], ["TopMetal1", 864.81, 303], ["TopMetal1", 1290.47, 303], ["TopMetal1", 2186.38, 303], ["TopMetal2", 303, 1319.52]]

# The kit's recommended TopMetal2 spacing (TM2.bR), which the kit's deck
# misses on this die when run flat (signoff/rules/recommended.drc)
[decks]
own = ["signoff/rules/recommended.drc"]
