Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (1.08 V, 125 C) in the functional mode, with 0.26 ns setup
uncertainty and 5% derates. Before the clock tree, clocks are ideal. Area is
the standard-cell area without fill, and utilization counts cells and macros
over the core.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 10 10 10 10 12 14

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - r01
     - detailed placement
     - -0.25
     - -3.09
     - -0.76
     - not routed
     - not run
     - 0.594 (53.6%)
     - `r01 <r01_first_placement.rst>`_
   * - r02
     - global route
     - +0.23
     - 0
     - +0.06
     - 0
     - not run
     - not measured
     - `r02 <r02_clock_tree.rst>`_
   * - r03
     - GDS, sign-off in part
     - -3.21
     - -107
     - -0.59
     - 0
     - 0 (router)
     - 0.728 (58%)
     - `r03 <r03_first_route.rst>`_
   * - r04
     - GDS, whole sign-off
     - -1.33
     - -32
     - -0.50
     - 0
     - 3,584 (sign-off)
     - 0.742 (58%)
     - `r04 <r04_route_repair.rst>`_
   * - r05
     - timing ECO on r04's routed database, sign-off of the timing groups
     - -0.25
     - -0.43
     - -0.21
     - not rerun
     - not run
     - not measured
     - `r05 <r05_timing_eco.rst>`_
   * - r06
     - GDS from a clean checkout, timing ECO, whole sign-off
     - +0.15 (recovery -0.04)
     - -0.27 (recovery)
     - +0.09 (fast)
     - 0
     - 0 (sign-off)
     - 0.742 (58%)
     - `r06 <r06_release.rst>`_
   * - r07
     - r06 again, one uninterrupted ``make signoff`` from a clean checkout
     - +0.15 (recovery -0.04)
     - -0.27 (recovery)
     - +0.09 (fast)
     - 0
     - 0 (sign-off)
     - 0.742 (58%)
     - `r07 <r07_release.rst>`_
   * - r08
     - ECO trials on r06's routed database: repair of detoured nets
     - +0.17 (ECO's extraction)
     - not measured
     - +0.085 (fast)
     - not rerun
     - not run
     - not measured
     - `r08 <r08_detour_eco.rst>`_
   * - r09
     - GDS from a clean checkout with the detour-repair ECO, whole sign-off
     - +0.41
     - 0
     - +0.086 (fast)
     - 0
     - 0 (sign-off)
     - 0.743 (58%)
     - `r09 <r09_release.rst>`_
   * - r10
     - a third functional ECO round on r09's result (trial)
     - +0.41 (ECO's extraction)
     - 0
     - +0.086 (fast)
     - not rerun
     - not run
     - not measured
     - `r10 <r10_third_round.rst>`_
   * - r11
     - GDS from a clean checkout with the locked capture mode, whole
       sign-off (baseline)
     - +0.41
     - 0
     - +0.086 (fast)
     - 0
     - 0 (sign-off)
     - 0.743 (58%)
     - `r11 <r11_baseline.rst>`_
   * - r12
     - base-flow trials: estimates, test trees, drop outputs, pad straps;
       trial 2 to detailed route
     - +0.21 (repair stage's extraction, before the repair)
     - 0
     - +0.030 (fast)
     - 0
     - 0 (router); pad bands clean of strap markers
     - not measured
     - `r12 <r12_base_closure.rst>`_
   * - r13
     - GDS from a clean checkout with the base-flow fixes and pad straps,
       whole sign-off
     - +0.15
     - 0 (hold -0.02 in shift and capture)
     - +0.089 (fast, functional)
     - 0
     - 40 (sign-off, pad straps off grid)
     - 0.730 (58%)
     - `r13 <r13_release.rst>`_
   * - r14
     - a fifth repair round with the fixed repair scripts on r13's routed
       database (trial), timing and layout groups of sign-off
     - +0.20 (repair stage's extraction)
     - 0 (hold -0.02 in shift and capture)
     - +0.068 (fast, repair stage's extraction)
     - not rerun
     - not run
     - not measured
     - `r13 <r13_release.rst>`_
   * - r15
     - GDS from a clean checkout with the repair-stage and pad-strap fixes,
       whole sign-off
     - +0.17
     - 0 (clock slew 152 ps on one lockup latch)
     - +0.072 (fast, shift)
     - 0
     - 0
     - 0.731 (58%)
     - `r15 <r15_release.rst>`_
   * - r16
     - GDS from a clean checkout with the lockup latch clock fix, whole
       sign-off of the frozen chip
     - +0.17
     - 0
     - +0.071 (fast, shift)
     - 0
     - 0
     - 0.731 (58%)
     - `r16 <r16_release.rst>`_
   * - r17
     - error-bound ECO flow, trials on r15's base route and final database
     - +0.17 (trial A, sign-off)
     - 0 (trial A)
     - -0.204 (trial A, the base route's hold misses)
     - trial B: round 2 congested, stopped
     - 0 (trial A)
     - not measured
     - `r17 <r17_eco_trials.rst>`_
   * - r18
     - ``make signoff`` of be6ddb5 from a clean checkout: the frozen chip
       again (same database as r16) and its sign-off; the ECO at d3f128a
       on it
     - +0.17 (frozen); -0.166 (ECO)
     - 0 (frozen); -0.208 (ECO)
     - +0.071 (fast, shift); +0.070 (ECO)
     - 0
     - 0
     - 0.731 (58%); 0.755 (ECO)
     - `r18 <r18_release.rst>`_
   * - r19
     - error-bound ECO on the frozen chip's signed-off database, trials
       T1 to T6 (make in clones of their commits); T6 signed off OPEN on the
       routing tool row alone
     - +0.168 (T6, sign-off)
     - 0 (T6)
     - +0.063 (T6, fast, shift)
     - 0
     - 0 (T6)
     - 0.754 (T6)
     - `r19 <r19_eco.rst>`_
   * - r20
     - Release 1.0: ``make signoff`` of 9945f4f from a clean checkout, both
       databases rebuilt (r16's and r19 T6's MD5 sums), both signed off
       OPEN on the routing tool row alone, every own check and the hand-off
       passing
     - +0.168 (frozen); +0.168 (ECO)
     - 0
     - +0.071 (frozen); +0.063 (ECO)
     - 0
     - 0
     - 0.731 (58%); 0.754 (ECO)
     - `r20 <r20_release.rst>`_
   * - r21
     - Release 1.0's frozen chip rebuilt on a new machine from c2ac0f9
       (r16's MD5 sum), signed off OPEN on the routing tool row alone; its
       clock tree report as the baseline of the clock tree work
     - +0.168
     - 0
     - +0.071
     - 0
     - 0
     - 0.731 (58%)
     - `r21 <r21_tree_baseline.rst>`_
   * - r22
     - global route of clock tree trials (t0 to t18), judged by the clock
       tree report and tree cell counts; timing not judged
     - not judged
     - not judged
     - not judged
     - 0 (t18)
     - not run
     - 0.671 at the tree stage (t18)
     - `r22 <r22_clock_tree_trials.rst>`_
   * - r23
     - first release run with the planned clock tree (9cff131): the frozen
       chip meets the power and area goals (85.63 mW, 686,208 um2), sign-off
       FAIL on the stale goal rows alone; the change misses hold by 9 ps on
       ``pix_d[15]``
     - +0.290
     - 0
     - +0.003 (frozen); -0.009 (ECO)
     - 0
     - 0
     - 0.686
     - `r23 <r23_release_attempt.rst>`_
   * - r24
     - Release 1.1 run (89a660d): the frozen chip signed off OPEN on the
       routing tool row alone with both goals met (85.46 mW, 684,520 um2);
       the change OPEN on routing and its goals (86.07 mW, 707,550 um2)
     - +0.480
     - 0
     - +0.050
     - 0
     - 0
     - 0.685
     - `r24 <r24_release.rst>`_
   * - r25
     - clock tree trials t19 to t23 and fp1 to fp94 to global route, and a
       release run of 908ecee stopped after global route: the route-stage
       strip and second padding pass give 2.927 ns insertion on run r24's
       placement; shared SRAM ties withdrawn
     - not judged
     - not judged
     - not judged
     - 0 (t22)
     - not run
     - not judged
     - `r25 <r25_insertion_trials.rst>`_
   * - r26
     - Release 1.1 run (aad4ac1): the frozen chip signed off OPEN on the
       routing tool row alone, 84.61 mW and 678,825 um2; clock tree report
       fails insertion alone (3.091 ns)
     - +0.412
     - 0
     - +0.052
     - 0
     - 0
     - 0.679
     - `r26 <r26_release.rst>`_
   * - r27
     - release run of 3034d34 (routed clock slew repair by cloning) and
       trials t24 to t27: frozen chip OPEN on the routing tool row, clock
       report insertion 3.051 ns; root buffer 2.846 ns on trial global
       routes; pixel capture branch not taken
     - +0.411
     - 0
     - +0.052
     - 0
     - 0
     - 0.679
     - `r27 <r27_release.rst>`_
   * - r28
     - Release 1.1 run (95e73d4): core_clk root buffer and shared SRAM
       ties; frozen chip OPEN on the routing tool row alone, 84.76 mW,
       666,760 um2; clock tree report passes (insertion 2.887 ns)
     - +0.380
     - 0
     - +0.057
     - 0
     - 0
     - 0.667
     - `r28 <r28_release.rst>`_
   * - r29
     - Release 1.1 run (42c44b1), make signoff from a clean clone: both
       final databases equal to run r28's; frozen chip OPEN on the routing
       tool row alone, own checks and clock tree report pass
     - +0.380
     - 0
     - +0.057
     - 0
     - 0
     - 0.667
     - `r29 <r29_release.rst>`_
   * - r30
     - Scan enable, drop port and crossing repair (5822193), make signoff
       from a clean clone, new layout: both configurations FAIL (drop port
       hold at slow; the change also setup, capacitance and area); clock
       tree report fails at both
     - +0.153
     - 0
     - -0.953
     - 0
     - 0
     - 0.681
     - `r30 <r30_release.rst>`_
   * - r31
     - Top-down gate feed and centred drop port (93cd1c1), make signoff
       from a clean clone, new layout: frozen chip OPEN on the routing tool
       row and the drop port hold at slow (listed); the change failed one
       capacitance pin, and rebuilt with the repair of e566ecd on this
       run's frozen database it is OPEN on the same two rows; clock tree
       reports pass at both
     - +0.026
     - 0
     - -0.302
     - 0
     - 0
     - 0.664
     - `r31 <r31_release.rst>`_
   * - r32
     - Power ring clear of the kit's TM2.bR (62fadc7), make signoff from a
       clean clone: the same placement, trees and routes as run r31; both
       configurations OPEN on the routing tool row and the drop port hold
       at slow (listed); sign-off's own TM2.bR deck finds no marker at
       either
     - +0.026
     - 0
     - -0.302
     - 0
     - 0
     - 0.664
     - `r32 <r32_release.rst>`_
