r13: make signoff with the base-flow fixes, and trial r14
=========================================================

Run r13 is one uninterrupted ``make signoff`` in a fresh clone of commit
4ea784a (empty build folder, empty home, reduced environment) at the flow's
8 threads: the base-flow fixes of record r12 (wire parasitics fitted to this
chip, the test trees and the drop outputs at the repairs), the straps from
every core supply pad to its ring with the IR analysis fed there, and the
repair stage under its new name (flow variant ``repair``). It ran beside run
r11's sign-off and took 2 h 54 min.

Verdict: ``SIGNOFF FAIL woodchuck (not signed off): 23 passed; failed:
drc, slack, clocks, electrical; open: routing``. Four items failed that were
not on the pending list, each on one net, one input or one new shape, and
the routing ``top_layer`` tool row stayed open:

* electrical slew at slow, every mode: lane 1's T read enable
  ``u_core.u_lane1/u_sram_t.u_macro/A_REN`` at 0.677 ns against 0.595 ns;
* clock slew at typical, every mode: ``u_core.g_lane3.u_lane3/u_error_line.
  hold_pending_reg/CLK`` at 316 ps against 150 ps, 1 of 5,815 clock pins;
* hold at fast in the shift and capture modes: ``pix_d[13]`` to
  ``u_core.u_pix_port.capture_data[13]_reg/D`` at -0.021 ns, 3 endpoints,
  0.046 ns in all;
* DRC: 40 markers ``topmetal2_drw_Offgrid``, on the new VDD pad straps,
  whose three pieces were cut from 65 um with integer division and ended
  off the kit's 5 nm drawing grid (the offgrid table had not been read in
  the floorplan DRC of record r12).

Everything else passed, among it: setup +0.150 ns at slow, functional
hold +0.089 ns at fast, the drop outputs (+0.29 ns setup, +2.86 ns hold), LVS
clean, antenna, grid, IR drop 0.25% (VDD) and
0.22% (VSS), power 94.0 mW, and the project's own checks (scan shift through four chains
of 1,452, 1,452, 1,452 and 1,451 flops, four-state, current density 0.242 of
the limit, pad straps at most 0.112 of theirs, utilization 53.0%, the
floorplan check, and the clock tree report).

Base route and repair stage
---------------------------

The routed database before the repair stage matched trial 2 of record r12:
``extracted, before the repair: slow max 0.209``, with 19 slew and
capacitance pins over, against r11's -1.415 ns and 120 pins. The repair
stage changed 342 cells in its four rounds (254, 13, 4 and 71), against
about 420 in r09; most of round 1's were 143 hold buffers for its own
0.10 ns margin. Setup at slow after the stage: +0.150 ns by its extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r13
   * - routed database before the repair stage, setup at slow
     - -1.415 ns
     - +0.209 ns
   * - slew and capacitance pins over before the repair stage
     - 120
     - 19
   * - clock tree stage hold buffers (functional and shift)
     - 1,802 and 130
     - 1,422 and 23
   * - global route hold buffers
     - 486
     - 34
   * - cells changed by the repair stage
     - about 420 (r09)
     - 342
   * - sign-off setup at slow, hold at fast
     - +0.414, +0.086 ns
     - +0.150, +0.089 ns
   * - IR drop VDD, VSS
     - 0.263%, 0.24% (four feed points on the west and east straps)
     - 0.25%, 0.22% (one feed point per core supply pad)
   * - placed cells, utilization
     - 38,653, 58.1%
     - 37,860, 57.8%

Causes of the three misses
--------------------------

The repair stage's clock slew repair put its new buffer beside the sink
furthest from the driver, measured from cell origins. On
``clknet_5_20_0_core_clk_in_regs`` that sink was the buffer it had added in
the round before (475 um against 455 um for the register), so each of the
three functional rounds buffered its own buffer again, and the register's
slew rose from 214 to 316 ps. The buffer is now anchored on the net's worst
register clock pin.

``u_core.u_lane1/_0367_``, an ``sg13g2_inv_1`` driving three nearby gates
and the SRAM pin about 400 um away, was repaired in all three functional
rounds at the least margin of 30%. Its wire capacitance was only 1.15 times
the estimate, so the margin never grew, and the estimate never showed it over.
A net that is still over after a round now gets 20% more margin for each
earlier round that repaired it.

The pixel inputs' hold in the shift and capture modes is repaired once, at
the clock tree stage, to 0.08 ns on placement estimates. It lost 0.10 ns by
sign-off, and the repair stage leaves input ports alone. The clock tree stage
now repairs the paths from ``pix_d`` alone a second time, to 0.2 ns, with every
other path held out; on trial 2's placed database that took 13 hold buffers
for 14 endpoints, and the functional pixel setup stayed at +3.23 ns.

Trial r14
---------

A fifth functional round with the new repair scripts on r13's routed
database (``repair_extract.tcl`` and ``repair_timing.tcl`` of commit 63229d6,
4 threads, variant ``repair5``), then the finish stage, GDS and seal:

* the clock repair put ``repair5_clkbuf_1`` at the register (1,625.8,
  589.7 um) for 2 of 5 sinks, and a following extraction planned no clock
  net over 140 ps;
* ``_0367_`` was repaired at 90% and left no pin over;
* 12 cells changed; setup +0.201 ns at slow, hold +0.068 ns at fast by the
  stage's extraction.

Sign-off's timing and layout groups on it (``--only parasitics, slack,
electrical, clocks, corners, routing, antenna, grid, placement, ir``):
electrical 28 of 28 and clocks 18 of 18 pass, and slack fails only on the
pixel inputs' shift and capture hold (-0.022 ns, 5 endpoints), which the
clock tree fix covers and this database does not have. DRC, LVS and the rest
were not run on it.

Not done: a clean-checkout ``make signoff`` of the commit with these fixes.
The clock tree fix was judged at the clock tree stage only.

Clock tree
----------

``scripts/clock_tree_report.tcl`` on run r09's final database (the same
tree as r11's; r13's follows). ``core_clk`` registers: 2.136 to 3.465 ns at
slow, 0.943 to 1.634 ns at fast; skew over all 4,692 sinks 1.329 ns (slow),
0.714 ns (fast); within the lanes 0.69 to 1.21 ns (slow). The 40 gated
branches arrive up to 1.211 ns (slow) after the free tree's earliest
register, and the SRAM clock pins lead their lanes' latest registers by 0.31
to 1.04 ns (slow), though most of them follow the earliest.

Of the 2,691 hold buffers of r09's final database, an analysis of every hold
chain's worst path (one corner and mode per session, sign-off's SPEF) gives:
1,262 for the SRAM inputs' hold (mostly ``A_DIN``, the kit's 0.38 ns at fast
and 0.95 ns at slow), 214 for the pixel input window, 395 for ``core_clk``
paths whose capture clock is more than 0.1 ns late (340 of them from the
free tree into a gated branch), 314 on scan inputs with such skew, and the
rest on short paths. A tree balanced to 0.1 ns between branches would save
about 180 to 290 of the 395 and 80 to 120 of the 314 (3,000 to 6,800 um2).
A trial that delayed the free tree by three ``sg13g2_buf_8`` to the gated
branches' median (2.634 against 2.691 ns at slow, estimated) left the clock
tree stage's hold buffers at 1,442 against 1,445: the skew that costs the
buffers lies within the gated branches' own spread, which a delay at the
free tree's root cannot take out. The tree was left as built, and setup is
not limited by skew.

On r13's final database (``make clock-report``, sign-off's SPEF): ``core_clk``
registers 2.029 to 3.339 ns at slow, skew over all sinks 1.349 ns, within the
lanes 0.685 to 1.126 ns, the free tree 2.200 to 3.091 ns, and lane 1's
datapath branch 1.139 ns behind the free tree's earliest register.
