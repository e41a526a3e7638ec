r32: make signoff with the power ring clear of TM2.bR
=====================================================

A clean clone of commit 62fadc7 ran ``make signoff`` at the pinned 8
threads with an empty home, from 16:54 for 213 minutes, exit 0. It built
the frozen chip and the error-bound change (with the repair of commit
e566ecd) from committed files, ran both sign-offs, every own check and the
hand-off.

What commit 62fadc7 changed against run r31's inputs:

* The power ring's TopMetal2 edges (south and north) are 13 um wide, 5 um
  apart and 5.5 um off the core, in place of 15 um, 2 um and 4.5 um. The
  kit recommends 5.0 um between TopMetal2 lines, one of them over 5.0 um
  wide, that run side by side for more than 50 um (TM2.bR). In run r31's
  GDS the rule marks the two ring gaps, at (1270.08, 342.38) and
  (1270.08, 2197.78) um, and the core's last TopMetal2 strap 4.8 um below
  the north edge, at (1283.68, 2179.38) um; the strap is now 5.8 um from
  it. The TopMetal1 edges (west and east) keep 15 um, 2 um and 4.5 um, so
  the ring reaches as far out as before. On the floorplan, the grid's
  Metal1 to TopVia1 shapes are the same as before shape for shape; only
  TopMetal1, TopVia2 and TopMetal2 differ (the north and south VSS pad
  straps land on a narrower ring: 90 to 138 TopVia2 cuts a pad, against
  105 to 161). The pad feed points are unchanged.
* Sign-off's ``drc`` check runs ``signoff/rules/recommended.drc`` on each
  sealed GDS (``decks.own``): TM2.bR without shielding. Sign-off's run of
  the kit's deck holds TM2.bR too, but flat, where a wide line's edge
  shields itself: on a drawn case the shielded form marks neither the
  2.0 um ring gap nor the 4.8 um strap gap (``make
  self-test-recommended``). On the former ring's floorplan shapes
  (TopMetal2 special wires alone, without the pad cells) the project's form
  marks the three places above and a 3.0 um gap between two west VDD pad
  straps over 59.9 um; in the GDS the pad's own 65 um TopMetal2 pin closes
  that gap over its first 15 um, leaving 44.9 um, under the rule's 50 um,
  and it gives no marker in either GDS of this run.

Placement, clock trees and routing repeat run r31's: the tree stage's
global-route figures are the same (registers up to 3.193 ns before padding,
2.906 ns in the second pass), the timing excerpts equal r31's to 0.1 ps,
the clock tree reports give the same figures, and the route picture
(``make route-image``) is byte-equal to runs/r31_route.png, as is the clock
tree picture to runs/r31_clock_tree.png.

Frozen chip
-----------

``SIGNOFF OPEN woodchuck (not signed off): 26 passed; open: routing,
slack``. DRC (2,903 s; ``own/recommended``: 1 rule ran, no marker), LVS
(2,660 s), equivalence, rtl, crossings, bench, gatesim, electrical, clocks,
goals (4 of 4) and every other check passed; the two open items are those
of run r31, both listed in ``signoff/pending``::

    woodchuck: cell_area_um2=6.6436e+05 power_mw=84.303 setup_slack_ns=0.026423 hold_slack_ns=-0.302304

    open output_hold/func/slow_1p08V_125C: -0.3023 ns (at least 0), u_core.u_head_port.drop_d[8]_reg/Q to drop_d[8]; 13 of 17 endpoints miss
    open top_layer: 60 nets above Metal5 (the ports on the bond pads; the routing tool: row, tried again in this run)

Static IR drop 0.225% on VDD and 0.183% on VSS (0.224% and 0.182% in run
r31). Own checks: scan shift (4 chains of 1,451 to 1,452 flops, 3,032
shifts), four-state, current density (worst 0.209 of the limit), pad
current (0.0967), utilization (53.0%), floorplan, and the clock tree
report: ``core_clk`` insertion 2.894 ns, skew 0.230 ns over all registers
and 0.189 to 0.230 ns within a lane, ``pix_clk`` 0.151 ns, ``head_clk``
0.221 ns; every figure within the plan's limits.

Error-bound change
------------------

``SIGNOFF OPEN woodchuck_eco (not signed off): 27 passed; open: routing,
slack``. DRC (2,741 s; ``own/recommended``: no marker), LVS (2,392 s),
frozen, goals (7 of 7: 2,228 cells added, none moved or removed, 687,235
um2, 84.91 mW), equivalence, electrical and the rest passed::

    woodchuck_eco: cell_area_um2=6.8723e+05 power_mw=84.915 setup_slack_ns=0.028853 hold_slack_ns=-0.303498

    open output_hold/func/slow_1p08V_125C: -0.3035 ns (at least 0), u_core.u_head_port.drop_d[8]_reg/Q to drop_d[8]; 13 of 17 endpoints miss
    open top_layer: the routing tool: row, as for the frozen chip

Static IR drop 0.228% on VDD and 0.185% on VSS. Own checks and hand-off
passed: scan shift (4 chains of 1,461 to 1,469 flops, 3,066 shifts),
four-state, current density (0.211), pad current (0.0977), utilization
(56.4% against 55.8% +/- 3%), floorplan and frozen items, and the clock
tree report (``core_clk`` insertion 2.919 ns, skew 0.247 ns over all
registers). The hand-off (views, pad check, report excerpts in
runs/r32_reports.txt) passed for both.

Cross-checks outside sign-off
-----------------------------

* ``scripts/recommended_drc.py`` on the frozen chip's sealed GDS: no
  marker (7 s).
* The kit's ``run_drc.py`` with ``--table=topmetal2`` in deep mode on the
  same GDS: no marker in 57 s; as the self-test shows, that mode would not
  have marked the former ring either.
* The kit's deck in its tiling mode (``run_mode=tiling``, table
  ``topmetal2``) stopped with "'-': Argument needs to be a DRC layer" in
  its connectivity derivations after 6 minutes, so it gave no result.

Not done
--------

The drop port misses hold at slow at both configurations (listed). The
routing ``tool:`` row stands at both.
