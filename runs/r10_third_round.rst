r10: a third functional ECO round on run r09's result (trial)
=============================================================

One more functional round of the ECO (``flow/scripts/eco_extract.tcl`` and
``eco_timing.tcl`` of commit 440d7a3, round 4, 6 threads) on run r09's ECO
result (``eco/5_route.odb`` after its capture round), in a scratch clone.
Figures are the ECO's own extraction, which reads as sign-off does (on run
r09 it gave sign-off's setup and hold to the picosecond and the same slew
pin).

.. list-table::
   :header-rows: 1

   * - 
     - setup at slow, hold at fast (ns)
     - violations without the pads
   * - before (run r09)
     - +0.414, +0.086
     - 1: lane 3's T ``A_DIN[9]``, 0.62 ns against 0.595
   * - after the round
     - +0.414, +0.086
     - 0

The round repaired that net for its detour (extracted over estimated wire
capacitance 2.34, margin 63%) with one buffer; one cell was new and one
net routed again. ``make signoff`` now runs three functional rounds before
the capture round (``ECO_PASSES`` in ``flow/signoff.mk``). In that order the
third round sees run r09's second-round result before the capture round,
not after it as in this trial; the capture round of run r09 changed no net
of that pin. No clean-checkout run of the three-round ECO has been made
yet.
