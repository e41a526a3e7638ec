r17: trials of the error-bound ECO flow
=======================================

Two trials of the error-bound change's flow (``eco/bound.mk``,
``flow/scripts/bound_*.tcl``) ran beside runs r15 and r16, each in its own
clone, at 4 and 6 threads. Neither is a clean-checkout ``make signoff``, and
neither reached a database that signs off.

Trial A: on r15's base route
----------------------------

While r15's repair stage ran, its routed base database (``base/5_route.odb``,
before the repair stage) stood in for the frozen chip's final database. The
cones of the patched synthesis (1,898 cells, 45 of them flops, 279 frozen
cone inputs, 240 changed SRAM data pins) were copied in and placed, then
repaired and routed in three rounds, finished, streamed and sealed, and
signed off with ``signoff/woodchuck_eco.toml``, whose ``[frozen]`` start is
r15's final database.

.. list-table::
   :header-rows: 1

   * - round
     - cells changed by the repair
     - change's paths at slow, setup (hold), after routing
   * - 1 (placement estimates of the new nets)
     - 644
     - -1.227 ns (+0.451 ns)
   * - 2 (extracted wires)
     - 57
     - -0.058 ns
   * - 3 (extracted wires)
     - 8
     - +0.216 ns (+0.451 ns)

The worst path after round 1 ran from lane 0's bound copy through a
nine-stage ripple comparator of ``nor2``/``inv`` cells to the E macro's
``A_DIN[58]``: ABC maps the clamp for the clock period alone and sees
neither the wires nor the SRAM clock's lead of about 0.6 ns and its 0.75 ns
setup. Repair on the extracted wires closed it by sizing.

Sign-off: ``SIGNOFF FAIL woodchuck_eco (not signed off): 23 passed; failed:
frozen, slack, clocks, electrical, goals, record; open: routing``. DRC,
LVS, equiv, rtl, bench, gate-level simulation, coverage, mutants, antenna,
crossings, grid and IR (0.254%) passed, and the change added 2,105 cells
(fillers are not counted). Most failures come from the stand-in start: the
database carried the base route's 19 slew and capacitance pins, its hold
misses in the shift and capture modes and its clock slew pins, which r15's
repair stage had cleared, and the ``[frozen]`` comparison against r15's final
database counted that stage's 386 removed and 9 moved cells. The ``record``
item failed because ``runs/signoff.csv`` holds no figures of the change yet.
One failure was the change's own: 24 of E's hold register outputs at a
fanout of 26 against 8, on frozen nets that the repair may not touch. The
edit now puts one new buffer in front of the new loads of any frozen net that
they take over the limit.

Trial B: on r15's final database
--------------------------------

The same flow, with the fanout fix and the repair stage's 30% slew and
capacitance margins in ``repair_design``, on r15's final database (commit
6efbee5):

* the edit split 24 frozen nets and added 1,973 cells, moved 29 um on
  average by legalisation;
* round 1 changed 800 cells; after routing the change's paths were at
  -2.062 ns setup at slow, +0.518 ns hold;
* round 2 repaired them to +0.149 ns on the extracted wires with 165
  changes, but its incremental global route finished with congestion
  (GRT-0115), and detailed routing stopped on the congested guides
  (``DRT-0352 Input route guides are congested``).

The frozen fillers come back under their own names where free: 94,010
restored, 2,678 displaced by the new cells, 970 new fillers in what is left
of them (round 1).

Open
----

* Round 2's congestion. The new cells and the repair's buffers crowd the
  strip between each lane's logic and its E macro. Not yet looked at: the
  congestion map of that round, and whether round 1's 800 changes (twice
  trial A's, from the slew margin) can be fewer, for example by placing the
  clamps over a wider part of the strip or by leaving more of the fix to
  the rounds on extracted wires.
* No run of the change has been signed off, and no clean-checkout ``make
  signoff`` has built it.
