r11: baseline, make signoff of the frozen flow with the locked capture mode
==========================================================================

One uninterrupted ``make signoff`` in a fresh clone of commit 34e4f93 (empty
build folder, empty home, reduced environment), at the flow's 8 threads,
started beside the base-flow trials of record r12. The commit adds the locked
capture mode, the outline goal and the error-bound change's limits to the
sign-off configuration, and runs the repair stage (then the flow variant
``eco``) in three functional rounds and a capture round. Wall time 3 h 6 min,
longer than run r09's 2 h 30 min because the trials shared the machine.

Verdict: ``SIGNOFF OPEN woodchuck (not signed off): 27 passed; open:
routing``. The one open item is the routing ``top_layer`` row, a fault of
the command (the ports on the TopMetal2 bond pads); lock, frozen, rebuilt,
levels, faults and record were not applicable (the clone has no lock folder
beside it, and a run with ``--record`` writes runs/signoff.csv instead of
comparing with it). ``make signoff`` ended with exit 0 and every
own script passing. This is the baseline that the base-flow changes must
beat.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r11
   * - setup at slow, functional
     - +0.414 ns
     - +0.414 ns
   * - hold at fast
     - +0.086 ns
     - +0.086 ns
   * - slew pins over
     - 1 (lane 3's T ``A_DIN[9]``, 0.624 against 0.595 ns)
     - 0
   * - clock slew at typical
     - 132.6 ps
     - 132.6 ps
   * - IR drop VDD, VSS
     - 0.26%, 0.24%
     - 0.263%, 0.24%
   * - power at typical
     - 94.6 mW
     - 94.6 mW
   * - placed cells, cell area, utilization
     - 38,652, 0.743 mm2, 58.1%
     - 38,653, 0.743 mm2, 58.1%
   * - wire length
     - 2.372 m
     - 2.372 m
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - own checks
     - pass
     - pass (current density 0.197 of the limit, utilization 53.0%)

The third functional round buffered the last slew pin, as trial r10 had
shown, and no other figure moved by more than its last digit. The routed
database before the repair stage was the same as r09's (round 1:
``extracted, before the ECO: slow max -1.415 min -0.449``, fast min -0.208,
120 slew and capacitance pins over their limits), and the stage closed it in
its four rounds. Record r12 takes that routed database as the figure to
beat.
