r18: make signoff of be6ddb5, and the ECO flow at d3f128a on its database
==========================================================================

Run r18 is ``make signoff`` in a fresh clone of commit be6ddb5 (empty build
folder, empty home, reduced environment: ``env -i`` with ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``) at the flow's 8 threads,
beside one ECO trial at 6 threads. Its frozen chip is the one of r16: the
frozen flow's files are unchanged since 9fa28e7, and the run's
``repair/6_final.odb`` has the same MD5 sum as r16's
(``fdf58052b241d1f52a1b7f521f06a948``); ``6_final.def`` and ``6_final.v`` are
byte for byte equal. The sealed GDS differs only by its time stamps. The
flow took 1 h 50 min to the sealed GDS.

What ran, in order
------------------

#. ``make signoff`` (be6ddb5) built the frozen chip to its sealed GDS and
   layout picture, then started the frozen chip's sign-off and the ECO's
   database side by side. A helper script that was to stop the ECO part,
   already known from a trial to stop in its repair rounds, also stopped the
   shell that ran both, so the run ended (exit 2) with neither finished.
#. ``make signoff-run`` and the frozen chip's own checks (``scan-sim
   four-state current-density pad-current utilization floorplan-final
   clock-report``) in the same folder, on that database, at be6ddb5.
#. ``make views-chip pads-check-chip reports-chip`` in the same folder.
#. The folder updated to d3f128a, whose changes against be6ddb5 are in the
   ECO's scripts alone, and ``make bound-db-image``, ``make
   bound-signoff`` and ``make bound-checks`` there (see below). Make
   rebuilt nothing of the frozen chip.

This is therefore not the one uninterrupted ``make signoff`` from a clean
checkout that a release needs.

Frozen chip
-----------

Verdict: ``SIGNOFF OPEN woodchuck (not signed off): 27 passed; open:
routing; not applicable: lock, frozen, rebuilt, levels, faults, record``.
The routing ``top_layer`` ``tool:`` row was tried again and still counts the
60 ports on the kit's TopMetal2 bond pads. Figures: setup +0.16838 ns, hold
+0.07091 ns, power 93.969 mW, wire length 2.3021e+06 um, cell area
731,180 um2, 43,224 timed endpoints; DRC 3 of 3 (56 min for the whole run),
LVS 25 of 25. The worst path of each mode and corner and the IR drop of
each rail are those of r16 (``runs/r16_reports.txt``), line for line.

Own checks, all passing: scan shift through the four chains (1452, 1452,
1452 and 1451 flops, 3,032 shifts), four-state on RTL and netlist, current
density at 0.241 of the limit, pad straps at most 0.1115 of theirs,
utilization 53.0%, the floorplan check with 0 failed items, and the clock
tree report. Hand-off: the views of the frozen chip were written (GDS, LEF,
netlist, SDC per mode, Liberty and SPEF per corner; the fast model's delays
are the fast corner's, 0.78 ns where the slow one has 1.83 ns), the pad
list and bond diagram regenerated from the final database equal
``doc/pad_list.rst`` and ``doc/bond_diagram.svg``, and the report excerpts
were written.

ECO at d3f128a on this database
-------------------------------

``make bound-db-image`` built the change in 63 minutes at 8 threads, beside
two trials, and its sign-off took 40 minutes. Its rounds, each routed and
extracted (the change's paths, setup at slow):

.. list-table::
   :header-rows: 1

   * - round
     - cells new, moved or resized
     - planned
     - after routing
   * - 1 (placement estimates, buffering)
     - 934
     - +0.190 ns
     - -2.647 ns
   * - 2 (extracted wires, sizing)
     - 278
     - +0.305 ns
     - -1.435 ns
   * - 3
     - 120
     - +0.316 ns
     - -0.399 ns
   * - 4
     - 77
     - +0.303 ns
     - -0.166 ns

Sign-off: ``SIGNOFF FAIL woodchuck_eco (not signed off): 25 passed; failed:
slack, clocks, electrical; open: routing``.

* slack: -0.16558 ns at slow, lane 1's bound copy to its E macro's
  ``A_DIN[38]``, 2 of 12,545 endpoints.
* electrical: two frozen nets to E macro inputs over the macro's slew limit
  (lane 1's ``A_ADDR[8]`` 0.6792 ns, lane 3's ``A_WEN`` 0.6643 ns, against
  0.5952), and lane 0's E ``A_DOUT[9]`` driving 74.49 fF against 64: frozen
  nets that the change's routing took longer ways.
* clocks: ``u_core.u_distributor.g_issue[2].value_copy[3]_reg/CLK`` at
  174.84 ps against 150 at typical. The register hangs on the level-5 net
  ``clknet_5_3_0_core_clk_in_regs``, which the edit gave lane 2's new leaf
  buffer (``sg13g2_buf_16``) as a load.
* passed: frozen (0 changes to ports, pins, pin order, outline and
  placement; 2,234 cells added, 0 moved, removed or resized, 3,358 nets
  rerouted), goals (cells added 2,234 of at most 3,740), DRC, LVS, equiv,
  rtl, gate-level simulation, bench, coverage, mutants, antenna, IR, power
  (94.803 mW), grid, crossings. Hold +0.070071 ns.
* own checks (``make bound-checks``), all passing: scan shift through the
  four chains (1470, 1460, 1461 and 1461 flops, 3,068 shifts), four-state on
  RTL and netlist, current density at 0.245 of the limit, pad straps at most
  0.1128 of theirs, utilization 58.5% routed, the floorplan check with the
  outline, the 356 pad-ring cells and the 12 macros as in the frozen chip.

Run r19 follows from it.
