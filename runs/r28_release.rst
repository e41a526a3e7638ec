r28: Release 1.1 run of the core_clk root buffer and shared SRAM ties
=====================================================================

A clean clone of commit 95e73d4 ran ``make signoff`` at the pinned 8
threads from 11:45, beside the end of run r27. It differs from run r27's
commit in two things (run r27, trials t24 and t25): the tree stage puts a
``buf_16`` root buffer beside the ``core_clk`` pad's core-side pin, which
takes over the pad's loads (design review, row C9), and it shares the tie
cells of the SRAMs' constant pins, up to eight pins to a tie, on the placed
database (2,108 to 332 ties). Its placed database is run r24's (MD5
ffe8b7ff…); its global route gave trial t25's flow figure (registers up to
2.908 ns, 2.805 ns without the balance buffers' delay). None of the repair
stage's rounds found a clock net over the 140 ps slew target.

Frozen chip
-----------

``SIGNOFF OPEN woodchuck (not signed off): 27 passed; open: routing``, the
routing ``top_layer`` ``tool:`` row alone; DRC (4,796 s), LVS, equivalence
and both goals passed::

    figures: bench_mpixel_per_s=99.9 synth_cells=27213 die_area_um2=6.4516e+06
    core_area_um2=3.292e+06 cell_area_um2=6.6676e+05 wire_length_um=2.227e+06
    power_mw=84.761 period_ns=8.695 setup_slack_ns=0.38018 hold_slack_ns=0.057129
    timed_endpoints=43224 exceptions=26 excepted_endpoints=204 max_delays_ns=8

The frozen sign-off ended at 15:33, slowed by run r27's error-bound change,
which ran beside it until it was stopped at 14:40 in its DRC.

The clock tree report on sign-off's extraction (run by hand on this run's
final database once sign-off had written its SPEF) passes every limit::

    LIMIT core_skew       core_clk    0.234   0.500 PASS
    LIMIT core_insertion  core_clk    2.887   3.000 PASS
    LIMIT core_lane_skew  lane0       0.153   0.300 PASS
    LIMIT core_lane_skew  lane1       0.168   0.300 PASS
    LIMIT core_lane_skew  lane2       0.141   0.300 PASS
    LIMIT core_lane_skew  lane3       0.188   0.300 PASS
    LIMIT pix_skew        pix_clk     0.137   0.300 PASS
    LIMIT head_skew       head_clk    0.101   0.300 PASS
    PASS: every figure within the plan's limits

The lanes' latest registers are at 2.797 to 2.841 ns and the shared
registers' at 2.887 ns; the SRAM leads are 0.556 to 0.661 ns against the
lane's earliest register and 0.697 to 0.814 ns against its latest (limits
0.05 and 1.0 ns).

On the final database (``scripts/tree_cells.tcl``,
``scripts/hold_cells.tcl``): 2,096 clock tree cells (602 ``buf_16``, 569
``buf_8``, 409 ``buf_4``, 515 ``buf_2``, one ``inv_4``), 51,348 um2, 277 mm
of clock net half-perimeter wire, no dummy loads; 1,235 delay and hold
cells (755 SRAM inputs, 176 pixel inputs, 196 scan inputs, 62 register
data, 46 other); 34,845 standard cells, 664,707 um2 without fill. The
flow's power estimate on it puts the clock group at 18.6 mW of 277 mW.

Error-bound change
------------------

The change was rebuilt on this database (``make bound-db`` within the run):
37,085 standard cells, 687,609 um2 without fill by ``scripts/tree_cells.tcl``
(which read 664,707 um2 on the frozen database, where sign-off reads
666,760), 2,106 clock tree cells, 1,241 delay cells.

``signoff run signoff/woodchuck_eco.toml -j 8 --only
placement,frozen,power,goals``, run by hand in the run's folder while the
change's full sign-off was still running, passed placement, frozen and
power and 6 of the 7 goals items; the seventh, the bench figure, was not
measured by that partial run::

    figures: die_area_um2=6.4516e+06 core_area_um2=3.292e+06
    cell_area_um2=6.8981e+05 power_mw=85.401

Both goals are met at the change: 689,810 um2 against at most 690,000 and
85.40 mW against at most 86.0. The area goal's pending row was taken out
after this run; the release commit 95e73d4 still has it.

The change's clock tree report on its own sign-off's SPEF (run by hand on
its final database once that sign-off had written the SPEF) passes every
limit::

    LIMIT core_skew       core_clk    0.260   0.500 PASS
    LIMIT core_insertion  core_clk    2.920   3.000 PASS
    LIMIT core_lane_skew  lane0       0.182   0.300 PASS
    LIMIT core_lane_skew  lane1       0.173   0.300 PASS
    LIMIT core_lane_skew  lane2       0.144   0.300 PASS
    LIMIT core_lane_skew  lane3       0.216   0.300 PASS
    LIMIT pix_skew        pix_clk     0.136   0.300 PASS
    LIMIT head_skew       head_clk    0.104   0.300 PASS
    PASS: every figure within the plan's limits

with SRAM leads of 0.550 to 0.655 ns against the lane's earliest register
and 0.694 to 0.837 ns against its latest.

The change's full sign-off in this run had passed every check that had
ended by 16:41 (among them rtl, frozen, macros, power, ir, clocks, sdc,
exceptions, gatesim and mutants), with routing open on its ``tool:`` row
alone; its LVS and DRC, its own checks and the hand-off were still running
when the session stopped, so this run gives no verdict for the change.
