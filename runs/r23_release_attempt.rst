r23: First release run with the planned clock tree
===================================================

A clean clone of commit 9cff131 ran ``make signoff`` at the pinned 8
threads, from 20:02. The frozen chip's sealed GDS was ready at 21:18, its
sign-off ended at 22:05, and the error-bound change's sign-off at about
23:00. The tree is the one of trial t18 in run r22, built by the base flow
(``cts_balance.tcl`` at the tree stage and again on global routes).

Frozen chip
-----------

``SIGNOFF FAIL woodchuck (not signed off): 26 passed; failed: goals; open:
routing``. The goals item failed on the pending list alone::

    fail pending/power_mw: nothing fails under the pending row woodchuck:goals:power_mw: remove the row
    fail pending/cell_area_um2: nothing fails under the pending row woodchuck:goals:cell_area_um2: remove the row

Both goals are met: 85.63 mW against at most 86.0, and 686,208 um2 against at
most 690,000. The rows were removed in commit aedfc6b. The routing item is
the ``top_layer`` ``tool:`` row, as in every release. Every other item
passed, DRC and LVS among them, and so did every own check (scan shift
simulation of four chains, four-state simulation, current density at 0.213
of the limit, pad straps at 0.098, utilization 53.0%, floorplan check).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - Release 1.0 (run r20)
     - run r23
   * - setup at slow, functional (ns)
     - +0.168
     - +0.290
   * - hold, every mode and corner (ns)
     - +0.071
     - +0.003 (``pix_d[15]``, shift and capture, slow)
   * - power at typical (mW)
     - 93.97
     - 85.63
   * - standard-cell area (um2)
     - 731,180
     - 686,208
   * - clock tree cells (power, mW)
     - 1,865 ``clkbuf`` and 308 dummy loads (22.03)
     - 2,604 cells: 601 ``buf_16``, 570 ``buf_8``, 410 ``buf_4``,
       1,025 ``buf_2`` (14.09)
   * - clock tree area (um2)
     - about 86,000
     - 55,967
   * - delay and hold cells on the final database
     - not counted
     - 1,363: 825 SRAM inputs, 166 pixel inputs, 210 scan inputs,
       68 register data, 94 other
   * - wire length (m)
     - 2.302
     - 2.247

The clock tree report on sign-off's SPEF (``make clock-report``) fails on
one limit, the insertion delay, and passes on every other::

    LIMIT core_skew       core_clk    0.398   0.500 PASS
    LIMIT core_insertion  core_clk    3.497   3.000 FAIL
    LIMIT core_lane_skew  lane0       0.209   0.300 PASS
    LIMIT core_lane_skew  lane1       0.188   0.300 PASS
    LIMIT core_lane_skew  lane2       0.176   0.300 PASS
    LIMIT core_lane_skew  lane3       0.167   0.300 PASS
    LIMIT pix_skew        pix_clk     0.126   0.300 PASS
    LIMIT head_skew       head_clk    0.081   0.300 PASS

Release 1.0's tree had 0.68 to 1.17 ns within the lanes, 1.40 ns over all
sinks, 3.375 ns of insertion, 0.424 ns on ``pix_clk`` and 0.210 ns on
``head_clk`` (run r21). The SRAM clocks lead their lanes' earliest registers
by 0.29 to 0.47 ns and their latest by 0.47 to 0.67 ns at slow, where five
of them trailed before. At fast the lanes are within 0.08 to 0.18 ns. The
latest registers are those of the parser's table copies (3.497 ns), and the
insertion delay stays the miss that run r22 and the design review (row C2)
describe. The picture of the clock nets is runs/r23_clock_tree.png, beside
the layout in runs/r23_route.png.

The repair stage, with its hold margin now 0.05 ns, changed 77 cells in its
first round, 2 in its second and none after, against 399 in Release 1.0. It
moved no clock gate and added two clock buffers for slew.

Error-bound change
------------------

``SIGNOFF FAIL woodchuck_eco (not signed off): 26 passed; failed: slack;
open: routing, goals``. The slack item failed on hold: ``pix_d[15]`` to
``u_core.u_pix_port.capture_data[15]_reg/D`` at -0.009 ns in the shift and
capture modes at slow (1 of 12,538 endpoints). It is the frozen chip's
thinnest path, and the change's routing took the rest of its 3 ps. The
pixel inputs' shift hold is repaired at the tree stage alone, on placement
estimates, and this run lost 0.20 ns of its 0.2 ns margin from there to
sign-off (run r13 lost 0.10 ns). Commit 89a660d raises that margin to
0.3 ns, and the next release run rebuilds both databases with it.

The change's goals stay open: 86.27 mW against at most 86.0, and
709,300 um2 against at most 690,000. The change adds its cells and their
clock leaves on top of the frozen chip (0.64 mW and 23,092 um2 here). Its
setup is +0.291 ns at slow, and its own checks passed (scan shift
simulation of 3,068 shifts, four-state simulation, current density at
0.216, pad straps at 0.099, utilization 57.1%, floorplan check).

Its clock tree report fails on the insertion delay (3.598 ns) and on the
skew within lanes 2 and 3 (0.438 and 0.462 ns, limit 0.30)::

    core_clk  lane2      928    3.107    3.545      3    2.775    2.803    0.438
    core_clk  lane3      928    3.136    3.598      3    2.710    2.748    0.462

Those lanes hold the change's new flops, whose leaf buffers hang on parent
nets of the ungated leaves without any padding to match the branches that
the tree stage balanced (design review, row C6). They arrive up to 0.25 ns
after the lanes' frozen registers.

Both hand-off view sets, the pad checks and the report excerpts
(runs/r23_reports.txt) were written. ``make signoff`` ended with exit 2, on
the two sign-offs and the two clock tree reports.
