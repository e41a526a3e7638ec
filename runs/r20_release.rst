r20: Release 1.0, make signoff of 9945f4f
=========================================

Run r20 is one ``make signoff`` in a fresh clone of commit 9945f4f (empty
build folder, empty home, reduced environment: ``env -i`` with ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``), at the flow's pinned 8
threads, with nothing else running on the machine. It ran from start to end
without a hand step and its log holds no make error. It built the frozen
chip and the error-bound change, ran both sign-offs, every own check of both
databases and the hand-off targets. Both verdicts are ``SIGNOFF OPEN`` with
the routing ``top_layer`` ``tool:`` row the only open item, which is what
Release 1.0 asks for. The signoff command was version 1.6d.

Timeline (UTC, 21 to 22 December 2026)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - frozen chip: synthesis, ``base`` flow, ``repair`` stage, finish, sealed GDS
     - 23:07
     - 00:14
   * - frozen sign-off (``signoff run signoff/woodchuck.toml --record``)
     - 00:14
     - 00:51
   * - error-bound database (``bound`` variant, four rounds), sealed GDS, picture
     - 00:14
     - 00:58
   * - the change's sign-off (``signoff/woodchuck_eco.toml --record``)
     - 00:58
     - 01:34
   * - own checks of both databases, views, pad checks, report excerpts
     - 00:51
     - 01:37

In all 2 h 29 min. The two middle steps ran side by side, as ``make
signoff`` runs them.

Databases
---------

* The frozen chip's ``repair/6_final.odb`` has the MD5 sum of runs r16 and
  r18 (``fdf58052b241d1f52a1b7f521f06a948``).
* The change's ``bound/6_final.odb`` has the MD5 sum of run r19's trial T6
  (``8d62311f2a5c992f284d6c43aed7efcf``): the same four repair rounds, the
  same cells and wires. The sealed GDS files differ from earlier runs only
  by their time stamps.
* The layout pictures that the run wrote are byte for byte those of runs/
  r16_route.png (frozen chip) and runs/r19_route.png (the change), so no
  new picture is kept.
* ``runs/signoff.csv`` as the run's ``--record`` wrote it is equal to the
  committed file (``git status`` clean in the clone after the run).

Frozen chip
-----------

Verdict: ``SIGNOFF OPEN woodchuck (not signed off): 27 passed; open:
routing; not applicable: lock, frozen, rebuilt, levels, faults, record``.
The routing ``top_layer`` item, tried again under signoff 1.6d, still counts
the 60 ports on the kit's TopMetal2 bond pads (``core_clk`` on TopMetal2 at
1222, 105 um and 59 more); the other four routing items passed.

Figures: setup +0.168382 ns (func, slow), hold +0.07091 ns (shift, fast),
clock slew 127.49 ps at typical, electrical 28 of 28, 0 router violations,
no wire on TopMetal1 or TopMetal2, DRC 3 of 3 and LVS 25 of 25, equiv 6 of
6, IR 0.257% (VDD), power 93.969 mW at typical, 37,901 placed cells, cell
area 731,180 um2 (57.8% with the macros), bench 99.9 Mpixel/s.

Own checks, all passing: scan shift through the four chains (1452, 1452,
1452 and 1451 flops, 3,032 shifts), four-state on RTL and netlist, current
density at 0.241 of the limit, pad straps at most 0.1115 of theirs,
utilization 53.0% at the start, the floorplan check on the final database
(0 failed, ``signal_layers`` standing in for the routing tool row), and the
clock tree report.

Error-bound change
------------------

Verdict: ``SIGNOFF OPEN woodchuck_eco (not signed off): 28 passed; open:
routing; not applicable: lock, rebuilt, levels, faults, record``, the same
``tool:`` row as the frozen chip.

Figures: setup +0.168041 ns (the frozen chip's own path), hold +0.063411 ns
(shift, fast), clock slew 127.51 ps, electrical 28 of 28, DRC, LVS and
equiv (the final netlist against the patched RTL) passing, the frozen
table passing with 2,230 cells added (goal at most 3,740), 0 moved, 0
removed, 0 resized and 3,207 nets rerouted, IR 0.259% (VDD) and 0.220%
(VSS), power 94.757 mW, 40,148 placed cells, cell area 754,386 um2 (58.5%).

Own checks (``make bound-checks``), all passing: scan shift through the
four chains (1461, 1461, 1470 and 1460 flops, 3,068 shifts), four-state on
RTL and netlist, current density at 0.244 of the limit, pad straps at most
0.1127 of theirs, utilization 58.5% routed against the frozen chip's 57.8%,
and the floorplan check with the outline, the 356 pad-ring cells and the 12
macros in the frozen chip's places (0 failed).

Mutants: both sign-offs drew the same five survivors (11, 17 and 25 of the
draw over all modules, 91 and 99 of the control draw), each of a kind that
the Verification document ("Mutants and coverage") lists as unobservable
at the pins; none lies in the error-bound logic.

Hand-off
--------

``make views`` wrote both sets (GDS with seal ring and fill, LEF, netlist,
SDC per mode, Liberty and SPEF per corner, each corner's Liberty from a
session of its own: a cell-rise value of the change's models reads 1.828 ns
slow, 1.159 ns typical and 0.784 ns fast). ``make pads-check`` regenerated
the pad list and the bond diagram from each final database and found them
equal to ``doc/pad_list.rst`` and ``doc/bond_diagram.svg``. ``make
reports`` wrote the excerpts in ``runs/r20_reports.txt``: worst setup and
hold path per mode and corner and the IR drop per rail, for both databases,
equal line for line to those of r16 and of r19's trial T6.

Not done in this run
--------------------

* The routing ``top_layer`` item stays on the pending list for both
  configurations (reason in ``signoff/pending``).
* ``lock`` was not applicable: the clean clone has no copy of the
  specification's lock folder beside it, so nothing was compared there.
