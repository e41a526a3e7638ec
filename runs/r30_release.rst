r30: make signoff of the scan enable, drop port and crossing repair
===================================================================

A clean clone of commit 5822193 ran ``make signoff`` at the pinned 8
threads, with an empty home, from 08:18; it ended with exit 2 after every
part had run. The commit repairs three faults of Release 1.1 (run r29):

* ``scan_en`` reached every clock gate's test enable and every scan flop's
  SCE from its pad, so ``scan_en`` at 1 with ``test_mode`` at 0 broke normal
  operation. The locked testbench's ``errors`` run with ``+scan_en=1`` fails
  on Release 1.1's RTL (``errors segment 1 (word 2): host_error 1, expected
  0``, sign-off's bench run by hand on a copy) and passes on the new RTL, in
  which one AND gate (``wc_scan_enable``) qualifies the enable. In this run
  it passed on the RTL and in gate simulation of both netlists (bench 17 of
  17, gatesim 24 of 24 at both), and the scan shift simulation passed at both
  (3,032 and 3,068 shifts).
* The drop port was timed with 10 pF on every pin and a 50% ``head_clk``.
  The SDC now takes a high time of 4.8 to 5.2 ns and any load from 1 to
  10 pF, and the tree stage puts three ``sg13g2_dlygate4sd3_1`` ahead of the
  ``drop_clk`` inverter.
* The FIFO pointer crossings name the Gray buses and the one merged top
  register of each pointer, not the whole binary counts (crossings 11 of 11
  at both).

The RTL change made a new layout: the placed database is not run r24's.

Results
-------

``SIGNOFF FAIL woodchuck (not signed off): 26 passed; failed: slack; open:
routing`` and ``SIGNOFF FAIL woodchuck_eco (not signed off): 25 passed;
failed: slack, electrical, goals; open: routing``. DRC (2,546 and 2,516 s),
LVS (2,121 and 1,999 s), equivalence, rtl, crossings, clocks and sdc passed
at both::

    woodchuck:     cell_area_um2=6.8095e+05 power_mw=84.968 setup_slack_ns=0.15251 hold_slack_ns=-0.95308
    woodchuck_eco: cell_area_um2=7.0424e+05 power_mw=85.673 setup_slack_ns=-1.0093 hold_slack_ns=-0.95286

    fail output_hold/func/slow_1p08V_125C: -0.95308 ns (at least 0), u_core.u_head_port.drop_d[8]_reg/Q to drop_d[8]; 17 of 17 endpoints miss
    fail setup/func/slow_1p08V_125C: -1.0093 ns (at least 0), u_core.u_lane1/u_error_line.hold_data[39]_reg/Q to u_core.u_lane1/u_sram_e.u_macro/A_DIN[31]; 38 of 12545 endpoints miss   (change)
    fail capacitance/{func,shift,capture}/slow_1p08V_125C: worst hold15312/X 304.1 fF (at most 300)   (change)
    fail cell_area_um2: 7.0424e+05 (at most 6.9e+05)   (change)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run r29 (Release 1.1)
     - run r30, frozen chip
     - run r30, change
   * - setup at slow, functional
     - +0.380 ns
     - +0.153 ns (drop port)
     - -1.009 ns (change's SRAM input)
   * - hold, every mode and corner
     - +0.057 ns
     - -0.953 ns (drop port, slow)
     - -0.953 ns (drop port, slow)
   * - standard-cell area (goal at most 690,000 um2)
     - 666,760 / 689,813 um2
     - 680,950 um2
     - 704,239 um2
   * - power at typical (goal at most 86.0 mW)
     - 84.76 / 85.40 mW
     - 84.97 mW
     - 85.67 mW
   * - ``core_clk`` insertion at slow (limit 3.0 ns)
     - 2.887 / 2.920 ns
     - 4.079 ns
     - 4.094 ns
   * - delay and hold cells
     - 1,235
     - 2,094
     -

Drop port
---------

The new budgets leave no window at the slow corner. Over 1 to 10 pF the
output pad's delay spreads by 1.67 ns (rise) and 1.48 ns (fall) at slow, and
with the pads' 5% derates, the driver's 4.5 ns of setup and hold, the
uncertainty and the 0.4 ns of duty cycle, setup and hold at slow add up to
-0.80 ns (+0.153 and -0.953). ``head_clk`` reaches ``drop_clk`` through the
falling edge of the input pad (1.02 ns at slow against 0.28 ns rising), which
the estimate behind the three delay cells had left out, so ``drop_clk`` sits
late: setup holds and hold misses. Typical and fast close (setup +0.44 and
+0.60 ns, hold +0.56 and +1.46 ns by a reading of this database).

A reading of this run's final database with the repair stage's slow
extraction, with budgets taken per edge and at the early derate (1.58 ns of
rise spread, 1.40 ns of fall spread), gave +0.243 ns setup and -0.683 ns
hold at slow; a ``drop_clk`` about 0.46 ns earlier would centre them at
about -0.20 ns each. With the kit's 16 mA output pads the port therefore
meets the driver at slow only for a ``head_clk`` of almost exactly 50%.
The stronger 30 mA pad spreads less (about 1.3 ns from 0 to 10 pF) but
draws about three times the switching energy per edge, which the power goal
of the change (85.67 of 86.0 mW) does not allow. The miss stays listed.

Clock tree
----------

The new placement put the parser's table copy gates on hubs of the gate
trunk whose nets run 1.2 to 1.7 mm (``clkfeed_19`` to ``clkfeed_22``,
``clkfeed_20`` driving 0.91 pF); on the global routes the latest register
(``g_table[2].index_copy[7]_reg``) came to 3.65 ns against 2.57 ns on
placement estimates, and the balance pass padded every other branch to it.
``make clock-report`` fails at both (insertion 4.079 and 4.094 ns, skew
0.938 and 0.955 ns, lane 3 0.313 ns and lanes 2 and 3 at the change), and
the padding and the later skew added about 860 delay and hold cells (SRAM
inputs 1,141 against 755). This is the cause of the frozen chip's 14,190 um2
and the change's area miss; the change's own setup miss and one hold cell
driving 304 fF follow from the same late branches.

A clone of commit 4031ead, run beside this one to global route, placed as
before (MD5 ffe8b7ff…), so Release 1.1's database is still made by ``git
checkout 42c44b1 && make signoff``.

Not done
--------

Neither configuration signs off. The next step is either the repair as an
ECO on Release 1.1's routed database (one AND gate and the delay cells, with
the tree unchanged) or a gate trunk that holds on this placement. The
design review has no rows for these three faults yet.
