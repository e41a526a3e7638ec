r16: make signoff of the frozen chip with the lockup latch clock fix
====================================================================

Run r16 is one uninterrupted ``make signoff`` in a fresh clone of commit
9fa28e7 (empty build folder, empty home, reduced environment) at the flow's
8 threads. Its one change to the frozen chip's flow against run r15 is the
clock slew repair reading the lockup latches' ``GATE_N`` as well as the
flops' ``CLK``. The same ``make signoff`` then builds the error-bound change
on the final database and signs it off; that part had not ended when this
record was written (see below).

Verdict of the frozen chip: ``SIGNOFF OPEN woodchuck (not signed off): 27 passed;
open: routing; not applicable: lock, frozen, rebuilt, levels, faults,
record``. The one open item is the routing ``top_layer`` tool row, which
counts the 60 ports on the kit's TopMetal2 bond pads (pending list). This
run's final database is the frozen chip's signed-off database.

Clocks passed 18 of 18 (worst clock pin 127.5 ps at typical), and so did
electrical (28 of 28), slack (51 of 51), DRC (3 of 3, 0 markers; 950
markers inside the pad cells, where a bond pad meets its I/O cell, are not
counted), LVS (25 of 25), antenna, grid, IR, power, equiv, rtl, gate-level
simulation, coverage and mutants. The project's own checks passed: scan
shift through the four chains (3,032 shifts), four-state on RTL and
netlist, current density at 0.241 of the limit, pad straps at most 0.1115
of theirs, utilization 53.0%, the floorplan check with 0 failed items, and
the clock tree report. The flow took 2 h 10 min to the sealed
GDS beside two other runs, and sign-off 62 min.

Base route and repair stage
---------------------------

The flow is the same as r15's up to the repair stage, and the routed
database before it is the same: setup +0.171 ns at slow by the stage's
extraction, 19 slew or capacitance pins over (10 slew, 9 capacitance),
against the targets of -0.3 ns and 20 pins. The stage changed 399 cells in
its four rounds (302, 24, 1 and 72). Round 2 now plans the lockup latch's
net, ``clknet_5_0_0_core_clk_in_regs`` at 0.152 ns, and puts
``repair2_clkbuf_1`` at (854.9, 1024.4) um for 2 of its 6 sinks; r15's round
2 had 23 changes and no clock buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - verdict
     - FAIL (clocks), routing open
     - OPEN (routing tool row alone)
   * - setup at slow, functional
     - +0.168 ns
     - +0.168 ns
   * - hold at fast, worst mode
     - +0.072 ns (shift)
     - +0.071 ns (shift)
   * - clock slew, worst pin
     - 151.99 ps
     - 127.5 ps
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - IR drop VDD, VSS
     - 0.253%, 0.218%
     - 0.257%, 0.218%
   * - power at typical
     - 93.9 mW
     - 94.0 mW
   * - placed cells, utilization
     - 37,900, 57.8%
     - 37,901, 57.8%

Error-bound change
------------------

The run goes on into ``make bound-db`` on this database after the frozen
chip's own checks. That part is the flow of trial B of record r17, which
stopped in its second repair round on congested guides, and its result is
not part of this record. ``runs/r16_reports.txt`` holds the worst path of
each mode and corner and the IR drop of each rail, written by ``make
reports``' script from this run's sign-off output.
