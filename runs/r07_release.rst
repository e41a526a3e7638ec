r07: one uninterrupted make signoff from a clean checkout
==========================================================

``make signoff`` in a fresh clone of commit 054b3af (an empty ``build/``, an
empty home, the environment reduced to ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``
and ``PYTHON_EXE``), run once from start to end without a stop. The
commit holds the flow and ECO of run r06 after its fix, so this run is r06
without the interruption that its record describes.

.. list-table::
   :header-rows: 1

   * - part
     - wall time (8 threads)
   * - synthesis to detailed routing (variant ``base``)
     - 39 min
   * - timing ECO, a functional and a capture round (variant ``eco``)
     - 30 min
   * - finish stage, GDS, seal ring and fill
     - 13 min
   * - ``signoff run signoff/woodchuck.toml -j 8 --record``
     - 48 min (drc 48 min, lvs 37 min, rtl 18 min, side by side)
   * - the project's own checks
     - 5 min

The routed database before the ECO and every ECO figure equal run r06's:
setup -1.415 ns and hold -0.449 ns at slow before the ECO, by the ECO's own
extraction; 4 clock buffers, 20 SRAM output buffers and 318 changed cells in
the functional round, 11 hold buffers in the capture round.

Sign-off: ``SIGNOFF OPEN``, 25 checks passed, three open, all three on the
pending list, with the same figures as run r06:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup met in every mode and corner (worst +0.153 ns at slow,
       functional), hold met (worst +0.092 ns at fast); recovery -0.044 ns
       at slow on 8 of 5,807 endpoints (core reset into the parser)
   * - electrical
     - 49 slew and 22 capacitance pins over at slow, 8 and 10 at typical,
       4 and 3 at fast
   * - routing
     - the 60 ports on the bond pads counted on TopMetal2 (a ``tool:`` row);
       0 router violations, 0 opens, 0 shorts
   * - drc, lvs
     - clean
   * - ir, power
     - 0.26% on VDD, 0.24% on VSS; 94.7 mW at the typical corner
   * - lock, frozen, rebuilt, levels, faults
     - not applicable (no lock folder beside the clone, nothing frozen, no
       rebuilt view, no hardened block, no fault listed)
   * - record
     - 14 figures written to ``runs/signoff.csv``, equal to run r06's

Placed cells 38,584, cell area 0.742 mm2, 58.1% of the core with the SRAMs,
wire 2.383 m.

The project's own checks: scan shift simulation pass (four chains of 1,452,
1,452, 1,452 and 1,451 flops), four-state simulation pass, utilization pass
(53.0%), floorplan and scan check on the final database pass. The supply
current-density script of that commit failed as in run r06 (56,937 rows on
no shape), so ``make signoff`` ended with an error after every part had run.
The script of commit 7766b61, which reads the standard cells' supply pins,
on this run's ``ir`` folder: every segment placed, worst ratio 0.200
(Metal1, 0.20 mA/um against 1 mA/um), so the check passes.

Achieved outline: core 1,814.40 um square at (362.88, 362.88) um, die
2,540 um square.

.. image:: r07_route.png
