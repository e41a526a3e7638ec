r19: the error-bound ECO on the frozen chip's signed-off database
================================================================

Every ECO run of this record starts from the frozen chip's final database
of run r16, whose MD5 sum run r18 reproduced from a clean checkout
(``repair/6_final.odb``, ``fdf58052b241d1f52a1b7f521f06a948``). Each ran in a
clone of its commit, with the frozen chip's results copied in and held as
they were (``make -o``), as ``make bound-db bound-image``. None of them is a
clean-checkout ``make signoff``.

Trials, in order
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - trial
     - commit, threads, padding
     - change's setup at slow after each routed round (ns)
     - outcome
   * - T1
     - be6ddb5, 6, none
     - -1.788, -4.642
     - Round 2's repair planned +0.199 ns on the extracted wires; its
       reroute of 261 nets ran through a global route that ended congested
       (GRT-0115), and the clamps' nets came back twice as long (0.043 to
       0.086 pF). The antenna repair's fix (``-allow_congestion``) held: no
       DRT-0352. Round 3 stopped in setup repair on a stored global route
       that reached 1 of its net's 2 pins (RSZ-0074).
   * - T2
     - 24de849, 6, none
     - not reached
     - Stopped by hand during round 1, superseded by T3's finding.
   * - T3
     - 24de849, 6, 2 sites
     - -2.940
     - Padding cut round 1's detailed route from 52 to 32 minutes. Round 2,
       on global routes planned afresh, stopped in setup repair on a route
       that reached 1 of its net's 7 pins (RSZ-0074).
   * - r18
     - d3f128a, 8, 1 site
     - -2.647, -1.435, -0.399, -0.166
     - Later rounds keep the stored guides and only size. Converging, but
       too slowly. Its sign-off failed on slack, clocks and electrical
       (run r18's record).
   * - T4
     - d3f128a, 6, 2 sites
     - -2.940, -2.375
     - Round 3's sizing resized a frozen hold buffer (``hold13289``) on an E
       data pin, which the script's check stopped (FLW-0983).
   * - T5
     - 2843fad, 8, 1 site
     - -0.437, +0.288, +0.371, round 4 had nothing to repair
     - The detailed placer's improvement after legalisation, and frozen loads
       held during sizing. Signed off: slack met, failed on clocks and
       electrical (below).
   * - T6
     - e186707, 8, 1 site
     - -0.527, -0.141, -0.049, +0.194
     - T5 with the leaf clock buffers kept off parent nets that clock a
       register, and buffers beside macro pins that the previous round left
       over a limit on a frozen net: round 2 buffered lane 1's ``A_ADDR[8]``,
       lane 3's ``A_WEN`` and the ``A_DOUT[9]`` of lanes 3 and 0. Signed off
       OPEN on the routing ``tool:`` row alone (below).

The ECO's signed-off database
------------------------------

Trial T6 is ``make bound-db bound-image``, ``make bound-signoff``, ``make
bound-checks`` and ``make views-eco pads-check-eco reports-eco`` in a clone
of e186707, on the frozen chip's signed-off database (r16's, which r18
rebuilt with the same MD5 sum), at 8 threads. The database took 41 minutes,
the sign-off 39. Its rounds changed 834, 99, 43 and 18 cells.

Verdict: ``SIGNOFF OPEN woodchuck_eco (not signed off): 28 passed; open:
routing; not applicable: lock, rebuilt, levels, faults, record``. The one
open item is the routing ``top_layer`` ``tool:`` row, as for the frozen
chip (the same 60 ports on the same bond pads).

.. list-table::
   :header-rows: 1

   * - figure
     - frozen chip (r16, r18)
     - ECO (T6)
   * - setup at slow, functional
     - +0.16838 ns
     - +0.16804 ns (the frozen chip's own path)
   * - hold, worst mode and corner
     - +0.07091 ns (fast, shift)
     - +0.063411 ns (fast, shift and capture)
   * - clock slew, worst register pin
     - 127.5 ps
     - 127.51 ps
   * - slew, capacitance, fanout
     - met
     - met (28 of 28)
   * - DRC, LVS, equiv
     - clean
     - clean (equiv of the final netlist against the patched RTL)
   * - IR drop VDD, VSS
     - 0.257%, 0.218%
     - 0.259%, 0.220%
   * - power at typical
     - 93.969 mW
     - 94.757 mW
   * - cell area, wire length
     - 731,180 um2, 2.3021e+06 um
     - 754,390 um2, 2.5237e+06 um
   * - frozen table
     - 
     - 0 changes to ports, pins, pin order, outline and placement; 2,230
       cells added, 0 moved, removed or resized; 3,207 nets rerouted
   * - cells added (goal)
     - 
     - 2,230 of at most 3,740

Own checks (``make bound-checks``), all passing: scan shift through the four
chains (1470, 1460, 1461 and 1461 flops, 3,068 shifts), four-state on RTL
and netlist, current density at 0.244 of the limit, pad straps at most
0.1127 of theirs, utilization 58.5% routed, and the floorplan and scan check
with outline, the 356 pad-ring cells and the 12 macros as in the frozen
chip (0 failed). Hand-off: the ECO's views were written, its pad list and
bond diagram from the final database equal ``doc/``'s, and
``runs/r19_reports.txt`` holds its worst path of each mode and corner and
its IR drop of each rail. ``runs/r19_route.png`` is its layout;
``runs/signoff.csv`` holds its figures (``woodchuck_eco`` rows).

This is the change signed off on the frozen chip's database by make from a
commit, not inside one clean-checkout ``make signoff``: the release run
that builds both databases in one go is still to run.

Causes
------

The worst path of every first round ran from a lane's bound copy through the
clamp's nine-stage ripple comparator (``nor2``/``inv``) to an E data pin.
Without wires it takes 2.63 ns from the copy's clock to the pin; routed, in
T1's first round, 10.57 ns. Each stage's net carried 0.03 to 0.09 pF,
150 to 450 um of wire, between cells that the netlist puts side by side:
the edit puts each new cell at the mean of its nets, which heaps a unit's
cells at one point, and the detailed placer then spreads the heap without
regard to its nets. The detailed placer's improvement on run r18's edit
took the change's nets from 232,944 to 182,865 um of half-perimeter and the
worst estimated slack to E's data pins from -0.012 to +1.343 ns at slow,
before any repair; T5 carries it.

Two others were looked at and left:

* ABC's delay-oriented script (``abc_speed.script``) in place of the
  project's area script for the change's synthesis gave a slower clamp
  (3.67 ns without wires, against 2.63), in a patched netlist of 26,667
  cells against 29,115. The project's script takes no ``-D``: it has no ``{D}``.
* A hold buffer that round 1 puts on the mux's output in front of the
  frozen hold buffer of an E data pin lies on the setup path too (0.73 ns
  at slow). Later rounds size around it.

T5's sign-off
-------------

``SIGNOFF FAIL woodchuck_eco (not signed off): 26 passed; failed: clocks,
electrical; open: routing``, in 40 minutes. Setup +0.16873 ns and hold
+0.046023 ns over every mode and corner: the change's paths meet timing, and
the worst setup path is the frozen chip's own. DRC, LVS, equiv, rtl,
gate-level simulation, frozen (0 changes; 2,232 cells added, 0 moved,
removed or resized, 3,140 nets rerouted), goals (2,232 cells added of at
most 3,740), IR and power (94.776 mW) passed. The failures were frozen nets
that the change's routing had touched:

* electrical: lane 1's ``A_ADDR[8]`` at 0.653 ns and lane 3's ``A_WEN`` at
  0.6485 ns of slew against 0.5952; lane 2's and lane 1's ``A_DOUT[9]``
  driving 77.04 and 71.55 fF against 64;
* clocks: ``u_core.u_distributor.g_issue[2].value_copy[3]_reg/CLK`` at
  160.6 ps against 150 at typical, behind lane 2's new leaf buffer on
  ``clknet_5_3_0_core_clk_in_regs``.

T6 carries a fix of each, and its sign-off above has none of them.
