r26: Release 1.1 run of the route-stage clock balance
=====================================================

A clean clone of commit aad4ac1 ran ``make signoff`` at the pinned 8 threads
from 05:47. It differs from run r24's commit in the clock tree scripts alone
(run r25): the route stage takes the tree stage's balance buffers out and
pads ``core_clk`` again from the bare tree, twice; the SRAM clocks lead the
latest register by 0.7 ns in place of 0.5 ns; a sizing round that makes the
latest register later is undone. Its placed database is run r24's (the same
MD5 sum, ffe8b7ff…), and its global-route database gave the same figures as
trials t22 and t23 of run r25 (2.927 ns insertion on the global-route
estimate). The frozen chip's sign-off ended at 07:51 and the error-bound
change's at 08:39.

Frozen chip
-----------

``SIGNOFF OPEN woodchuck (not signed off): 27 passed; open: routing``. The
one open item is the routing ``top_layer`` ``tool:`` row, as in every
release. DRC, LVS, equivalence and both goals passed::

    figures: bench_mpixel_per_s=99.9 synth_cells=27213 die_area_um2=6.4516e+06
    core_area_um2=3.292e+06 cell_area_um2=6.7883e+05 wire_length_um=2.2394e+06
    power_mw=84.607 period_ns=8.695 setup_slack_ns=0.41161 hold_slack_ns=0.05204
    timed_endpoints=43224 exceptions=26 excepted_endpoints=204 max_delays_ns=8

Hold is +0.052 ns (fast, shift), +0.056 ns (fast, functional); clock slew
125.1 ps at typical; IR drop 0.223%. ``repair/6_final.odb`` has the MD5 sum
f1587a6f35ac1b5ff3a3d81c69b919b5.

The clock tree report (``make clock-report`` on sign-off's SPEF, run by hand
on this run's database while the change was being built) fails the
insertion delay alone::

    LIMIT core_skew       core_clk    0.418   0.500 PASS
    LIMIT core_insertion  core_clk    3.091   3.000 FAIL
    LIMIT core_lane_skew  lane0       0.251   0.300 PASS
    LIMIT core_lane_skew  lane1       0.235   0.300 PASS
    LIMIT core_lane_skew  lane2       0.161   0.300 PASS
    LIMIT core_lane_skew  lane3       0.157   0.300 PASS
    LIMIT pix_skew        pix_clk     0.136   0.300 PASS
    LIMIT head_skew       head_clk    0.092   0.300 PASS

The SRAM leads are 0.585 to 0.719 ns against the lane's earliest register
and 0.764 to 0.954 ns against its latest (limits 0.05 and 1.0 ns). The
lanes' latest registers are at 2.865 to 2.954 ns. The 3.091 ns belongs to
two registers of the parser's table 3 copy: the repair on the routed
database split their leaf net, whose slew was 0.174 ns at typical against
the 150 ps limit, with a ``buf_16`` (``repair1_clkbuf_1``), which put them
0.26 ns later (design review, row C5). Global routing had them within the
2.927 ns of the global-route estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - Release 1.0 (r20)
     - r24
     - r26
   * - setup at slow, functional (ns)
     - +0.168
     - +0.480
     - +0.412
   * - hold, every mode and corner (ns)
     - +0.071
     - +0.050
     - +0.052
   * - power at typical, goal at most 86.0 (mW)
     - 93.97
     - 85.46
     - 84.61
   * - standard-cell area, goal at most 690,000 (um2)
     - 731,180
     - 684,520
     - 678,825
   * - clock tree cells (final database)
     - 1,865 ``clkbuf``, 308 dummy loads
     - 2,449: 599 ``buf_16``, 571 ``buf_8``, 409 ``buf_4``, 870 ``buf_2``
     - 1,969: 605 ``buf_16``, 581 ``buf_8``, 395 ``buf_4``, 387 ``buf_2``,
       one ``inv_4``; 50,402 um2
   * - clock tree cells' power, sign-off's per-instance figures (mW)
     - 22.03
     - 13.93
     - 13.01 (``buf_2`` balance buffers 0.76)
   * - delay and hold cells
     - not counted
     - 1,348: 813 SRAM inputs, 180 pixel inputs, 203 scan inputs, 61
       register data, 91 other
     - 1,235: 740 SRAM inputs, 180 pixel inputs, 204 scan inputs, 72
       register data, 39 other
   * - ``core_clk`` lane skew at slow (ns)
     - 0.68 to 1.17
     - 0.16 to 0.18
     - 0.16 to 0.25
   * - ``core_clk`` skew over registers (ns)
     - 1.40
     - 0.26
     - 0.42
   * - ``core_clk`` insertion (ns)
     - 3.375
     - 3.262
     - 3.091
   * - ``pix_clk``, ``head_clk`` skew (ns)
     - 0.424, 0.210
     - 0.137, 0.070
     - 0.136, 0.092
   * - SRAM lead against the lane's earliest / latest register (ns)
     - -0.37 to +0.22 (run r21) / not recorded
     - 0.36 to 0.46 / 0.54 to 0.64
     - 0.59 to 0.72 / 0.76 to 0.95

The tree and cell counts are from ``scripts/tree_cells.tcl`` and
``scripts/hold_cells.tcl`` on the final database; the pixel inputs keep
their 180 delay cells (trial t18: 166), since the pixel capture registers
are still balanced with the rest of ``pix_clk``.

Error-bound change
------------------

``SIGNOFF OPEN woodchuck_eco (not signed off): 27 passed; open: routing,
goals``. The goals item is open on its pending area row alone: 701,877 um2
against at most 690,000 (run r24: 707,550 um2). The power goal is met
(85.25 mW against at most 86.0; run r24: 86.07 mW), so its pending row was
removed before the run. Setup +0.335 ns, hold +0.053 ns (fast, shift),
clock slew 125.1 ps, IR drop 0.225%::

    figures: bench_mpixel_per_s=99.9 synth_cells=29083 die_area_um2=6.4516e+06
    core_area_um2=3.292e+06 cell_area_um2=7.0188e+05 wire_length_um=2.4611e+06
    power_mw=85.252 period_ns=8.695 setup_slack_ns=0.33464 hold_slack_ns=0.053151
    timed_endpoints=43503 exceptions=26 excepted_endpoints=204 max_delays_ns=8

The change adds about 23,000 um2 to the frozen chip (678,825 um2), so its
area goal needs the frozen chip near 667,000 um2; shared SRAM ties would
give about 12,900 um2 of it, but their placement made the clock tree slower
(run r25), and they are not in this release.

The change's own checks (``make bound-checks`` within the run) passed:
scan shift simulation (4 chains, 3,068 shifts at 40 ns), four-state
simulation, current density (worst 0.212 of the limit), pad straps (0.098 of
the limit), utilization (56.9% within 56.2 +/- 3%) and the final floorplan
check (outline, pads, macros, keep-out, layers, 4 scan chains of 1,460 to
1,470 flops). Its clock tree report fails the insertion delay alone::

    LIMIT core_skew       core_clk    0.412   0.500 PASS
    LIMIT core_insertion  core_clk    3.118   3.000 FAIL
    LIMIT core_lane_skew  lane0       0.252   0.300 PASS
    LIMIT core_lane_skew  lane1       0.247   0.300 PASS
    LIMIT core_lane_skew  lane2       0.161   0.300 PASS
    LIMIT core_lane_skew  lane3       0.195   0.300 PASS
    LIMIT pix_skew        pix_clk     0.136   0.300 PASS
    LIMIT head_skew       head_clk    0.092   0.300 PASS

with SRAM leads of 0.557 to 0.666 ns against the lane's earliest register
and 0.753 to 0.867 ns against its latest. The new flops' leaf buffers keep
the lanes within 0.25 ns (design review, row C6).

The hand-off views, pad list and bond diagram comparison and the report
excerpts of both databases were made, and ``make signoff`` ended at 08:44
with exit status 2 from make (``signoff`` target failed), since both clock
tree reports fail the insertion limit; every other part of the run passed.
