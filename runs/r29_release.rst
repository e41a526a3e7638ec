r29: Release 1.1 run, make signoff of commit 42c44b1
====================================================

A clean clone of commit 42c44b1 ran ``make signoff`` at the pinned 8
threads, with an empty home, from 17:21, alone on the machine but for two
partial sign-off runs on run r28's databases (below). Commit 42c44b1
differs from run r28's commit 95e73d4 only in the specification, the
design review, the README, the run records and the pending list, where the
error-bound change's area goal row is taken out (run r28 met that goal).
The run rebuilt everything from synthesis.

Reproduction
------------

The run repeats run r28 exactly: its placed database has run r24's MD5
(ffe8b7ff…), and both final databases are byte-equal to run r28's
(frozen ``repair/6_final.odb`` ad52a1d9…, error-bound change
``bound/6_final.odb`` f7b86a87…). The sealed GDS files differ in their
bytes (their headers carry the date), not in what was built from the
databases.

Frozen chip
-----------

``SIGNOFF OPEN woodchuck (not signed off): 27 passed; open: routing``, the
routing ``top_layer`` ``tool:`` row alone; DRC (5,443 s), LVS (3,777 s),
equivalence and both goals passed::

    figures: bench_mpixel_per_s=99.9 synth_cells=27213 die_area_um2=6.4516e+06
    core_area_um2=3.292e+06 cell_area_um2=6.6676e+05 wire_length_um=2.227e+06
    power_mw=84.761 period_ns=8.695 setup_slack_ns=0.38018 hold_slack_ns=0.057129
    timed_endpoints=43224 exceptions=26 excepted_endpoints=204 max_delays_ns=8

The frozen sign-off ended at about 21:50. Its own checks within the run
passed: the scan shift simulation (4 chains, 3,032 shifts), the four-state
simulations of RTL and netlist, current density (worst ratio 0.210), pad
current (worst strap at 0.097 of its limit), utilization (53.0%), every
item of ``scripts/check_floorplan.tcl`` (``signal_layers`` among them) and
the clock tree report, which passes every limit with run r28's figures::

    LIMIT core_skew       core_clk    0.234   0.500 PASS
    LIMIT core_insertion  core_clk    2.887   3.000 PASS
    LIMIT core_lane_skew  lane0       0.153   0.300 PASS
    LIMIT core_lane_skew  lane1       0.168   0.300 PASS
    LIMIT core_lane_skew  lane2       0.141   0.300 PASS
    LIMIT core_lane_skew  lane3       0.188   0.300 PASS
    LIMIT pix_skew        pix_clk     0.137   0.300 PASS
    LIMIT head_skew       head_clk    0.101   0.300 PASS

with SRAM leads of 0.556 to 0.661 ns against the lane's earliest register
and 0.697 to 0.814 ns against its latest (limits 0.05 and 1.0 ns).

Routing tool row, tried again
-----------------------------

``signoff run signoff/woodchuck.toml --only routing`` (signoff 1.6d) on run
r28's frozen database, which this run's equals, failed its ``top_layer``
item as before: 60 nets above Metal5, each a port at its bond pad on
TopMetal2 (``core_clk`` at 1222.0, 105.0 um and 59 more). The limits
file's ``top_layer`` is Metal5, so the row stays.

Error-bound change on run r28's database, checks run by hand
------------------------------------------------------------

While this run built its databases, ``signoff run
signoff/woodchuck_eco.toml -j 4 --only lvs,drc`` ran in run r28's folder on
that run's change database, which the run r29 change database equals:
LVS passed (25 of 25 items, 3,592 s) and DRC passed (3 of 3 items, 7,604 s,
run beside this run's flow). These are the two sign-off checks of the change
that run r28 had not finished.

Error-bound change
------------------

The change's sign-off, own checks and the hand-off of both configurations
were running when this part of the record was written (from 22:04).
