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
databases. The run's layout picture and clock tree picture
(``build/flow/woodchuck_route.png``, ``build/clock_tree/clock_tree.png``)
are byte-equal to run r28's, so this record points to those
(``r28_route.png``, ``r28_clock_tree.png``) and keeps no copy.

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

The change was rebuilt on the frozen database within the run (``make
bound-db``; final database byte-equal to run r28's). ``SIGNOFF OPEN
woodchuck_eco (not signed off): 28 passed; open: routing``, the routing
``top_layer`` ``tool:`` row alone; LVS (3,916 s), DRC (5,494 s) and the
goals (7 of 7, both the power and the area goal met) passed::

    figures: bench_mpixel_per_s=99.9 synth_cells=29083 die_area_um2=6.4516e+06
    core_area_um2=3.292e+06 cell_area_um2=6.8981e+05 wire_length_um=2.4394e+06
    power_mw=85.401 period_ns=8.695 setup_slack_ns=0.34271 hold_slack_ns=0.054513
    timed_endpoints=43503 exceptions=26 excepted_endpoints=204 max_delays_ns=8

The standard-cell area is 689,813 um2 against at most 690,000 (187 um2 to
spare). The change's own checks passed: scan shift simulation (3,068
shifts), both four-state simulations, current density (worst ratio 0.213),
pad current (0.098 of the limit), utilization (56.5% against 55.8 +/- 3%),
every floorplan item with the frozen outline, pads and macros, and its
clock tree report with run r28's figures (insertion 2.920 ns, lanes 0.144
to 0.216 ns, 0.260 ns over all registers, ``pix_clk`` 0.136 ns,
``head_clk`` 0.104 ns, SRAM leads 0.550 to 0.655 / 0.694 to 0.837 ns).

Hand-off
--------

The views of both configurations were written (``build/views/woodchuck``
and ``build/views/woodchuck_eco``: GDS, LEF, netlist, Liberty and SPEF per
corner, SDC per mode); the pad list and bond diagram regenerated from each
final database equal ``doc/pad_list.rst`` and ``doc/bond_diagram.svg``;
the report excerpts are in ``r29_reports.txt``. ``make signoff`` ended with
exit 0 at 23:40 (6 h 19 min, of which the two sign-offs' DRC took 1.5 h
each and the change's part ran after the frozen chip's).
