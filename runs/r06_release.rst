r06: the chip from a clean checkout, with the timing ECO
========================================================

``make signoff`` started in a fresh clone of commit 76d12ec (an empty
``build/``, an empty home), with the rows and SRAM grid halos, the north
channel blockage and the new fill of run r05. The flow to detailed routing
took about 45 minutes on 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at slow (ns)
     - hold WNS (ns)
     - note
   * - placement
     - +0.42
     - -0.72
     - 3 cells left in the north channel (1,211 in r04)
   * - clock tree and its repairs
     - -2.02
     - -0.54
     - the flow's own figure, two corners in one session
   * - global route
     - -3.51
     - -1.15
     - 0 overflow, 14.1% of the capacity used
   * - detailed route
     - -1.42
     - -0.45
     - 0 violations; the ECO's extraction, as sign-off reads it

A scan of the routed nets found 33 whose route is over three times their
span and 300 um longer (62 in r04); none of them is lane 0's now.

The ECO's second round then stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place11837/X'
    and net 'net11836' at grid (1638000, 1292400): found route to 5 pins, expected 6

The global routes stored with the database were those of the global route
before the first round's repairs. Routing globally afresh at the start of
each round stopped the first round the same way (a net reached at 1 of its
8 pins, under ``-allow_congestion``). The ECO now gives the nets that it
changes placement estimates instead of global-route ones (commit 10d3f22),
and runs one functional round and one capture round. That commit was pulled
into the same clone, and the ECO, the finish stage, the GDS, the sign-off
and the own checks were run there again; the stages before the ECO read
none of the files that changed, so their results are those of the clean
checkout.

The ECO on the routed database, by its own extraction (which reads as
sign-off does):

.. list-table::
   :header-rows: 1

   * - round
     - changes
     - setup at slow (ns)
     - hold at slow, typical, fast (ns)
   * - before
     -
     - -1.415
     - -0.449, -0.302, -0.208
   * - 1, functional
     - 4 clock buffers, 20 SRAM output buffers, 43 buffers and 26 resized
       cells from repair_design, 3 from setup repair, 78 hold buffers;
       wires of 314 nets cleared and routed again
     - -0.030
     - +0.189, +0.141, +0.043
   * - 2, capture
     - 11 hold buffers between the trees (capture mode before: -0.052 ns at
       fast)
     - capture mode +2.14
     - capture mode +0.195, +0.147, +0.092

The round's worst setup path at slow after routing is the recovery of the
core reset into the parser (below).

The sign-off (``signoff run signoff/woodchuck.toml -j 8 --record``, about
50 minutes) read, with the pending list of run r04 still in place, so that
its stale rows for checks that now pass show as failures:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup met in every mode and corner: worst +0.153 ns at slow
       (functional), drop outputs +0.54 ns setup and +2.79 ns hold; hold met,
       worst +0.092 ns at fast; recovery -0.044 ns at slow on 8 of 5,807
       endpoints, the core reset into the parser's ``low_word`` registers
       through two hold delay cells (1.2 ns) and a chain of
       ``sg13g2_buf_1``, one of which the ECO added and which drives 278 fF
       with a 1.75 ns slew
   * - clocks
     - no register clock pin over 150 ps at typical
   * - electrical
     - slew: 49 pins at slow (worst 4.33 ns against 2.507), 8 at typical and
       4 at fast (lane 3's T data inputs, up to 0.78 ns against 0.476);
       capacitance: 22 pins at slow (worst 602 fF against 300). All on
       buffers that the functional round added, judged by placement
       estimates; their routed nets detour around the SRAM rows
   * - drc
     - clean: 863 rules and the density deck; Metal1 39.7% and Metal2 36.0%
       of the die (r04: 33.9% and 27.3%), no 800 um window under 25%; 950
       markers inside the kit's pad cells where a bond pad meets its I/O
       cell are not counted
   * - lvs
     - clean (25 of 25 items)
   * - ir
     - 0.26% on VDD, 0.24% on VSS
   * - power
     - 94.7 mW at the typical corner: 59.9 internal, 34.7 switching,
       0.014 leakage; clock tree 22.8, SRAMs 24.0, pads 23.2
   * - routing
     - 0 router violations, no signal wire on TopMetal1 or TopMetal2; the 60
       ports on the bond pads are counted above Metal5 (a ``tool:`` row)
   * - rtl, structure, crossings, equiv, gatesim, antenna, grid, corners,
       parasitics, placement, macros, sdc, constrained, exceptions, bench,
       coverage, mutants, size, design, goals
     - pass
   * - record
     - 14 figures written to ``runs/signoff.csv``

Placed cells 38,584, cell area 0.742 mm2, 58.1% of the core with the SRAMs.
``signoff/pending`` now lists, from this report, the four items that fail
(recovery, slew, capacitance, the ports on the bond pads) and none of the
stale rows; no run has read it yet.

.. image:: r06_route.png

The project's own checks on the final database, in the same run:

- scan shift simulation: pass, four chains of 1,452, 1,452, 1,452 and 1,451
  flops, 3,032 shifts at 40 ns on ``6_final.v``;
- four-state simulation: pass on the RTL and on the final netlist;
- utilization: 53.0% at the start, within 53 +/- 3%;
- floorplan and scan check on ``6_final.odb``: pass, ``signal_layers``
  included (no signal wire above Metal5, every port above Metal5 on its own
  bond pad);
- supply current density: fail. The script found no supply shape of the
  final database under 56,937 of the 1,075,345 segments of sign-off's
  ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, for example Metal1
  segments 0.2 um long at the core's west edge (363.69 to 363.855 um), so it
  judged no segment's density. Its own bad case still fails as it must; the
  matching of segments to shapes needs mending before the check can speak
  for this chip. Addendum: those rows join standard cells' supply pins to
  their rails, and the script skipped standard cells' pins. With them read,
  ``python3 scripts/current_density.py build/signoff/woodchuck/ir`` on this
  run's files passes: every segment placed, worst ratio 0.200 (Metal1, VSS,
  0.20 mA/um against 1 mA/um, at 1761.23,1239.48 um); vias at most 0.016 of
  their limit per cut, TopMetal2 0.065.
