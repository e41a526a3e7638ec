r09: the chip from a clean checkout with the detour-repair ECO
==============================================================

``make signoff`` in a fresh clone of commit af31d2c (an empty ``build/``, an
empty home, the environment reduced to ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``
and ``PYTHON_EXE``), run once from start to end. The ECO is the one of
record r08 with a least margin of 30% and two functional rounds and a
capture round. While the finish stage ran, commit 0e8e8d8 was pulled into
the clone: it changes only the pending list (written from this run's ECO
extraction, below), the README and the run records, none of which the flow
reads, so the sign-off read the pending list of 0e8e8d8 and every built
result is that of af31d2c, and equally of 0e8e8d8.

.. list-table::
   :header-rows: 1

   * - part
     - wall time (8 threads; CI and a trial ran beside it for part)
   * - synthesis to detailed routing (variant ``base``)
     - 45 min
   * - timing ECO, two functional rounds and a capture round
     - 36 min
   * - finish stage, GDS, seal ring and fill
     - 14 min
   * - ``signoff run signoff/woodchuck.toml -j 8 --record``
     - 48 min (drc 47 min, lvs 38 min, rtl 18 min, side by side)
   * - the project's own checks
     - 5 min

The routed database before the ECO equals run r07's (setup -1.415 ns and
hold -0.449 ns at slow by the ECO's extraction, 120 slew and capacitance
violations without the pads). The ECO, by its own extraction after each
round:

.. list-table::
   :header-rows: 1

   * - round
     - changes
     - setup at slow, hold at fast (ns)
     - violations left
   * - 1, functional
     - 4 clock buffers, 20 SRAM output buffers; 67 nets repaired for their
       detour (61 buffers, 39 resized cells), 2 cells resized by setup
       repair, 80 hold buffers; 355 cells new, moved or resized
     - +0.099, +0.055
     - 16
   * - 2, functional
     - 12 nets repaired for their detour (8 buffers, 9 resized cells), 11
       hold buffers; 35 cells
     - +0.414, +0.086
     - 1
   * - 3, capture
     - 2 hold buffers between the trees (capture mode before: -0.054 ns at
       fast); 28 cells
     - capture mode +2.143, +0.086
     - 1

Sign-off: ``SIGNOFF OPEN``, 26 checks passed, two open, both on the
pending list:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass in every mode and corner: setup +0.414 ns at slow (functional),
       +0.813 typical, +0.932 fast; hold +0.086 ns at fast, +0.159 typical,
       +0.213 slow; recovery met (run r07: -0.044 ns); drop outputs
       +0.536 ns setup and +2.80 ns hold at slow; shift mode setup +1.478 ns,
       capture mode +2.143 ns at slow
   * - clocks
     - pass: worst register clock slew 132.6 ps at typical (limit 150)
   * - electrical
     - open: one pin over its slew limit at slow in each mode, lane 3's T
       data input ``A_DIN[9]`` at 0.624 ns against 0.595 ns (run r07: 49
       slew and 22 capacitance pins); none at typical or fast; no
       capacitance violation
   * - routing
     - open on the ``tool:`` row alone: the 60 ports on the bond pads
       counted on TopMetal2; 0 router violations, 0 opens, 0 shorts, no
       signal wire on TopMetal1 or TopMetal2
   * - drc
     - clean (0 markers counted; 950 inside the kit's pad cells where a
       bond pad meets its I/O cell are not counted)
   * - lvs
     - clean (25 of 25 items)
   * - ir, power
     - 0.26% on VDD (3.16 mV), 0.24% on VSS (2.88 mV); 94.6 mW at the
       typical corner
       (59.95 internal, 34.65 switching, 0.014 leakage; clock tree 22.8,
       SRAMs 24.0, pads 23.2)
   * - rtl, structure, crossings, equiv, gatesim, antenna, grid, corners,
       parasitics, placement, macros, sdc, constrained, exceptions, bench,
       coverage, mutants, size, design, goals
     - pass (coverage 99.7% of lines and 98.8% of branches, mutants 90%)
   * - lock, frozen, rebuilt, levels, faults
     - not applicable (no lock folder beside the clone, nothing frozen, no
       rebuilt view, no hardened block, no fault listed)
   * - record
     - 14 figures written to ``runs/signoff.csv``

Placed cells 38,652, cell area 0.743 mm2, 58.1% of the core with the SRAMs,
wire 2.372 m (r07: 2.383 m), 277,506 vias.

The project's own checks, in the same run: scan shift simulation pass (four
chains of 1,452, 1,452, 1,452 and 1,451 flops), four-state simulation pass,
supply current density pass (worst 0.197 of the limit, Metal1),
utilization pass (53.0% at the start), floorplan and scan check on the
final database pass. ``make signoff`` ended with status 0.

The one pin left: its net was rebuilt in the second functional round (a
net that the round's repairs touched, judged by placement estimates) and
no later functional round saw it routed. A third functional round would
see it on extracted wires.

Achieved outline: core 1,814.40 um square at (362.88, 362.88) um, die
2,540 um square.

.. image:: r09_route.png
