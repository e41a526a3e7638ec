r24: Release 1.1 run
====================

A clean clone of commit 89a660d ran ``make signoff`` at the pinned 8
threads from 22:24. It differs from run r23's commit in the tree stage's
hold margin on the pixel inputs (0.3 ns in place of 0.2 ns) and in the
pending list, which no longer holds the frozen chip's goals. The frozen
chip's sign-off ended at 00:15 and the error-bound change's at 01:09.

Frozen chip
-----------

``SIGNOFF OPEN woodchuck (not signed off): 27 passed; open: routing``. The
one open item is the routing ``top_layer`` ``tool:`` row, as in every
release. DRC, LVS, equivalence and the goals passed::

    figures: bench_mpixel_per_s=99.9 synth_cells=27213 cell_area_um2=6.8452e+05
    wire_length_um=2.2437e+06 power_mw=85.456 period_ns=8.695 setup_slack_ns=0.48026
    hold_slack_ns=0.050111 timed_endpoints=43236

``repair/6_final.odb`` has the MD5 sum 8360445a3726a7e300a0aaebedc4ba46.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - Release 1.0 (r20)
     - r23
     - Release 1.1 (r24)
   * - setup at slow, functional (ns)
     - +0.168
     - +0.290
     - +0.480
   * - hold, every mode and corner (ns)
     - +0.071
     - +0.003
     - +0.050
   * - power at typical, goal at most 86.0 (mW)
     - 93.97
     - 85.63
     - 85.46
   * - standard-cell area, goal at most 690,000 (um2)
     - 731,180
     - 686,208
     - 684,520
   * - clock tree cells
     - 1,865 ``clkbuf``, 308 dummy loads
     - 2,604
     - 2,449: 599 ``buf_16``, 571 ``buf_8``, 409 ``buf_4``, 870 ``buf_2``
   * - clock tree power (mW)
     - 22.03
     - 14.09
     - 13.93
   * - delay and hold cells
     - not counted
     - 1,363
     - 1,348: 813 SRAM inputs, 180 pixel inputs, 203 scan inputs, 61
       register data, 91 other
   * - ``core_clk`` lane skew at slow (ns)
     - 0.68 to 1.17
     - 0.17 to 0.21
     - 0.16 to 0.18
   * - ``core_clk`` skew over registers (ns)
     - 1.40
     - 0.40
     - 0.26
   * - ``core_clk`` insertion (ns)
     - 3.375
     - 3.497
     - 3.262
   * - ``pix_clk``, ``head_clk`` skew (ns)
     - 0.424, 0.210
     - 0.126, 0.081
     - 0.137, 0.070
   * - SRAM lead against the lane's earliest / latest register (ns)
     - -0.37 to +0.22 (run r21) / not recorded
     - 0.29 to 0.47 / 0.47 to 0.67
     - 0.36 to 0.46 / 0.54 to 0.64

The clock tree report (``make clock-report`` on sign-off's SPEF, run by hand
on this run's database while the change was being built) passes every limit
but the insertion delay::

    LIMIT core_skew       core_clk    0.263   0.500 PASS
    LIMIT core_insertion  core_clk    3.262   3.000 FAIL
    LIMIT core_lane_skew  lane0       0.164   0.300 PASS
    LIMIT core_lane_skew  lane1       0.174   0.300 PASS
    LIMIT core_lane_skew  lane2       0.174   0.300 PASS
    LIMIT core_lane_skew  lane3       0.179   0.300 PASS
    LIMIT pix_skew        pix_clk     0.137   0.300 PASS
    LIMIT head_skew       head_clk    0.070   0.300 PASS

The insertion delay is the listed miss of the design review's row C2.

Error-bound change
------------------

``SIGNOFF OPEN woodchuck_eco (not signed off): 27 passed; open: routing,
goals``. The hold miss of run r23 is gone (+0.048 ns, setup +0.277 ns).
The goals stay open with their pending rows: 86.07 mW against at most 86.0,
and 707,550 um2 against at most 690,000, the change's cells added on top of
the frozen chip::

    figures: synth_cells=29083 cell_area_um2=7.0755e+05 wire_length_um=2.4657e+06
    power_mw=86.071 setup_slack_ns=0.2767 hold_slack_ns=0.047589

Not in this record, for want of time before the session's end: the
change's own checks and clock tree report of this run, the hand-off views,
the report excerpts and the pictures of this run (run r23's stand for them;
its change failed the clock tree report on insertion and on lanes 2 and 3,
0.44 and 0.46 ns).
