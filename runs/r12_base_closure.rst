r12: the base route closed before the repair stage
===================================================

Trials of the base flow against run r11 (commit 34e4f93, equal to r09 up to
the routed database), each from synthesis in a scratch copy of the working
tree: trial 1 at 4 threads to global route, trial 2 at 6 threads to detailed
route. Run r11's routed database was at -1.415 ns setup at slow by sign-off's
extraction, with 120 slew and capacitance pins over their limits (the 20 pad
pins that face the board left out), and its repair stage changed about 420
cells in three rounds to close it.

Causes
------

Wire parasitics of the estimates. The platform's ``setRC.tcl`` comes from a
correlation on other designs. A least-squares fit of the extracted nets of
run r09's final database (17,821 nets of 20 um or more, ``6_final.def``
against ``6_final.spef``) to their routed length per layer gives:

.. list-table::
   :header-rows: 1

   * - layer
     - platform C (fF/um)
     - fitted C (fF/um)
     - platform R (ohm/um)
     - fitted R (ohm/um)
   * - Metal2
     - 0.169
     - 0.131
     - 2.54
     - 0.44
   * - Metal3
     - 0.183
     - 0.161
     - 1.54
     - 0.44
   * - Metal4
     - 0.166
     - 0.148
     - 0.63
     - 0.44
   * - Metal5
     - 0.086
     - 0.163
     - 0.68
     - 0.44

Metal2 to Metal5 are one metal in this kit (0.103 ohm per square), so equal
resistance is expected. The nets between the bands run long on Metal4 and
Metal5, where the estimate saw half their capacitance: on the 72 nets over a
limit in r11's routed database, extraction at slow gave 1.58 times the
global-route estimate's wire capacitance (median 1.64). The repair at global
route therefore passed nets that extraction later failed.
``flow/scripts/layer_rc.tcl`` now sets the fitted figures, with sign-off's rc
corners (1.12 and 0.88 of the capacitance at slow and fast), at every stage
that estimates: global placement, resizing, clock tree and global route.

Test control trees at global route. repair_design skips nets under case
analysis, and ``scan_en`` and ``test_mode`` are held at 0 in the functional
constraints. Their buffer trees were repaired at placement (case analysis
lifted in ``resize_pre.tcl``) but not at global route, so their detours stayed
(``fanout12736/A`` 2.86 ns at global route, 4.60 ns extracted, against
2.51). ``route_repair.tcl`` lifts the case analysis around repair_design too.

Forwarded drop outputs. With the slow and fast corners in one session the
generated ``drop_clk`` mixes their latencies, and the drop outputs showed
-3.5 ns setup and -1.1 ns hold, which sign-off, one corner at a time, does
not see (r09: +0.54 ns and +2.80 ns). Setup repair at global route worked on
``drop_d[1]`` for 129 iterations and left 17 endpoints failing; the clock
tree stage's repair stalled on it the same way. Both now set a false path to
the drop outputs around the repair, as the repair stage already did.

Passages. Global route had no overflow in r11 (Metal4 at 9.7% of its
resources, Metal5 at 8.8%), so no passage between the macro rows is short of
tracks and none was widened. The detours cost wire, not tracks, and the
corrected estimates let the repair buffer for them.

Results
-------

Global route (the repair in ``route_repair.tcl``, before the drop outputs are
put back):

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - trial 1 (estimates, test trees, drop outputs at global route)
     - trial 2 (and drop outputs at the clock tree)
   * - clock tree stage: hold buffers, functional and shift
     - 1,802 and 130
     - 1,422 and 23
     - 1,422 and 23
   * - clock tree stage: worst hold after repair
     - -1.092 (``drop_d[11]``)
     - -1.072 (``drop_d[11]``)
     - +0.080
   * - global route repair_design: slew, capacitance found; buffers
     - 46, 12; 52
     - 86, 31; 98
     - 86, 31; 98
   * - setup endpoints at global route; worst before repair
     - 83; -3.506 (``drop_d[1]``)
     - 53; -0.777
     - 52; -0.777
   * - setup after repair
     - 17 endpoints failing
     - +0.055, none failing
     - +0.053, none failing
   * - hold buffers at global route
     - 486 (worst left -1.149, ``drop_d[11]``)
     - 3
     - 34
   * - overflow, wire length
     - 0, 3.11 m
     - 0, 3.04 m
     - 0, 3.04 m

Trial 2's routed database (0 router violations), extracted as the repair
stage extracts it (``repair_parasitics.tcl``: the kit's rules, the LEF's cut
resistances and the rc-corner scaling), with the drop outputs left to
sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - r11 (``5_5_eco_1.log``, before the repair)
     - trial 2
   * - setup at slow
     - -1.415 ns
     - +0.209 ns
   * - hold at fast
     - -0.208 ns
     - +0.030 ns
   * - slew and capacitance pins over (pads left out)
     - 120
     - 19, the worst lane 3's T ``A_DIN[7]`` at 0.74 ns against 0.595

Both aims for the routed database before the repair stage, -0.3 ns or better
and at most 20 pins, are met by trial 2. The 19 pins are SRAM inputs 1 to
24% over their 0.595 ns slew limit and SRAM outputs a few femtofarads over
their 60 fF load; the repair stage closes them.

Pad straps
----------

The same trials carried the straps from every core supply pad to its ring
(``flow/scripts/pad_straps.tcl``). The first form, one 65 um TopMetal2 strap
per VDD pad and 30.5 um TopMetal1 straps per VSS pad, broke the kit's slit
rule (Slt.c.TM1, Slt.c.TM2: top metal wider than 30 um needs slits) on every
pad, and its TopVia2 arrays overlapped the grid's own ring vias (TV2.a,
TV2.b) and stuck out past the ring's end (TM2.a). The kit's DRC deck on the
floorplan's three pad bands (the layout streamed by the flow's ``do-gds``,
clipped to the bands, run_drc.py without FEOL and density) shows none of
these after the fix: straps of at most 28 um, 3 um apart, and via arrays
inside both shapes and 1.06 um clear of every other cut. The markers left in
that run lie in cells cut by the clip and in the pad cells' own layout.

Not checked in these trials: the repair stage, sign-off and the GDS of the
whole chip, which the next full run covers. Trial 1 was stopped after global
route; trial 2 ran at 6 threads, so its figures differ a little from those of
a run at the flow's 8.
