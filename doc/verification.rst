Verification
============

The chip is verified against a bit-exact reference model written from the
Woodchuck specification and the Woodchuck interface. The model works at the
packet level: words go in, drop words and the core's error flag come out. Its
generator writes the bench cases into ``tests/cases/``, and the top-level
testbench plays them on the pixel port and compares every drop word that
leaves the chip. The testbench also holds the chip's pins to the timing rules
of the interface (pause allowance, ``head_ready`` stop, resets).

Testbench runs
--------------

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. All
twelve take about 2.4 s of simulation together.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it shows
   * - ``workload``
     - six serpentine rows of 640 pixels at the full input rate, with the head
       always ready. It prints ``FIGURE mpixel_per_s`` and gives the activity
       for power.
   * - ``widths``
     - pages of widths 1, 7 and 13 and an odd-sized page, with writes close
       behind the last row
   * - ``wide``
     - width 2,560 over three rows with row turns, a refused WIDTH of 2,561,
       a skipped row whose payload looks like register writes, and a page
       that starts right to left
   * - ``head_ready``
     - ``head_ready`` toggling with words in flight, at most three words
       after it falls
   * - ``pause``
     - long head stalls, the host sending its full allowance of 12 words
       after ``host_pause``, no overflow
   * - ``overflow``
     - the host ignoring ``host_pause`` until overflow, the error state held,
       and recovery by ``rst_n`` and a table reload
   * - ``table_in_page``
     - a table load inside a page refused, codes unchanged
   * - ``late_core_clk``
     - ``core_clk`` starting 1 us after ``rst_n``, hostile words offered from
       the first ``pix_clk`` cycle after the pixel reset, none taken
   * - ``errors``
     - every error case set and cleared, twenty times over
   * - ``resets``
     - ``rst_n`` in mid-traffic, short resets at a row begin, a row end and in
       a table load, the head and pixel clocks stopped at release, and the
       first access after each reset, then the ``directions`` case with free
       row directions and loads behind a page end
   * - ``abort``
     - PAGE_ABORT between rows, every issued code delivered
   * - ``first_page_unloaded``
     - a page started before its tables were loaded

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 in control logic. On the
default draw and on seeds 2 to 4, 27 of 30 and 15 to 18 of 20 are caught.
Coverage over all runs is 99.7% of lines and 98.8% of branches.

These survivors change no pin under any input, so no test can catch them:

* the overlap table's read enable held on during a table write, because
  table writes happen only while the lanes are idle and every pixel reads its
  own entry before it is used;
* flops on the free-running core clock with their reset removed
  (``start_step``, ``read_pending`` and others), because the reset
  synchronizer holds the core in reset for at least two edges with every
  input at 0, which clears them anyway;
* a decision-line word written after every pixel rather than once per word,
  because the final write of each word always follows and a read never falls
  between them;
* bits of the distributor's position above bit 4 in the increment, which are
  read only at a row begin, where a left-to-right row starts at 0;
* register writes no longer waiting for idle lanes, because the last pixel
  has taken MEDIA one cycle before such a write could change it;
* pipeline registers that only hold data of invalid pixels, which every
  valid pixel overwrites before use;
* clock gates' test enable and other test-mode logic, whose outputs are
  undefined in test mode. The ``[[inserted]]`` entry holds ``scan_en`` at 0,
  but it names the layout stage, so the RTL mutants are still counted.

In the release run r20, both sign-offs (the frozen chip's and the
error-bound change's, whose draw is over the patched copy) left the same
five survivors on the default draw: the clock gate's test enable stuck at
0, the overlap table's read enable held on during a write, ``start_step``
and the error line's ``read_pending`` without reset, and the decision
line's word-complete compare stuck at 1. Each is of a kind listed above;
none lies in the ERROR_BOUND register or the clamps.

Own checks
----------

The scan chains, the four-state behaviour after reset, the supply current
density, the pad straps' current, the utilization and the kit's recommended
TopMetal2 spacing are checked by the project's own scripts,
because sign-off does not make those checks.
Each is seen to fail on a bad input in ``make checks-self-test`` or
``make check-bad-case``:

* ``scripts/check_floorplan.tcl``: the floorplan and scan targets on the
  placed database in CI, and on the final database in ``make signoff``
  (``floorplan-final``). Its ``signal_layers`` item finds any signal wire
  above Metal5 and any port pin above Metal5 that does not lie on a bond pad
  of its own net; it stands in for sign-off's routing ``top_layer`` item,
  which counts the ports on the kit's bond pads (see the pending list). Bad
  inputs: an SRAM moved into the keep-out, a port pin moved off its bond pad,
  a TopMetal1 wire drawn on a signal net.
* ``scripts/scan_shift_sim.sh``: a shift through every chain of the final
  netlist; bad inputs: a scan input tied low mid-chain, and the scan inputs
  of two flops exchanged.
* ``scripts/four_state_sim.sh``: no control output unknown after reset;
  bad input: the pixel port's overflow register without its reset, which
  leaves ``host_pause`` and ``host_error`` unknown.
* ``scripts/current_density.py``: every supply segment of sign-off's
  ``ir/NET.current.csv`` against the technology LEF's DCCURRENTDENSITY; bad
  input: a TopMetal2 segment over its limit. It reads every supply shape of
  the database, the supply pins of standard cells included: the solver joins
  each cell's pin to its rail by a short slanted segment, and on run r06 the
  script, which then skipped those pins, failed with 56,937 of 1,075,345
  segments on no shape. With the pins read, the same files of run r06 pass
  at a worst ratio of 0.200 (Metal1, 0.20 mA/um against 1 mA/um), and run
  r09's at 0.197.
* ``scripts/utilization.tcl``: cells and macros over the core at the start;
  bad input: a target of 60%.
* ``scripts/pad_current.py``: the current that leaves each core supply
  pad's feed point in sign-off's IR run, against the DC limit of the strap
  that holds the point (its width times the layer's DCCURRENTDENSITY); bad
  input: 250 mA through a 10 um TopMetal2 strap.
* ``scripts/report_excerpts.py`` (``make reports``): the worst setup and hold
  path of each mode and corner and the IR drop of each rail, read from a
  sign-off output and checked against its figures; bad input: an output
  without the capture mode (``make reports-bad-case``).
* ``signoff/rules/recommended.drc``: the kit's recommended TopMetal2
  spacing TM2.bR (5.0 um between lines, one of them over 5.0 um wide, that
  run side by side for more than 50 um), which sign-off runs inside its
  ``drc`` check on each sealed GDS (``decks.own``, items
  ``own/recommended/...``). The kit's deck holds the same rule, but run
  flat, as sign-off runs it on this die, a wide line's edge shields itself
  and two wide lines 2 um apart give no marker; the project's form checks
  without shielding. ``scripts/recommended_drc.py`` runs it outside
  sign-off. Bad input (``make self-test-recommended``): two 13 um lines
  2.0 um apart over 1,000 um and a 10 um line 4.8 um from a 13 um line over
  800 um, the power ring's former faults, both of which must be marked,
  beside the same lines 5.0 and 5.8 um apart and two 20 um lines 3.0 um
  apart over 45 um, none of which may be. The shielded form marks neither
  fault.
* ``make pads-check``: the pad list and bond diagram written again from each
  final database and compared byte for byte with ``doc/``; bad input: two
  drop pads exchanged (``make pads-check-bad-case``).

The error-bound change's database gets the same checks (``make
bound-checks``): the scan shift through the chains of its netlist, the
four-state run of its netlist with the patched RTL copy, current density and
pad straps from its sign-off, its utilization against the frozen chip's
final figure, and the floorplan check. There the floorplan check also holds
the die and core, every pad ring cell (pads, corners, I/O fillers and bond
pads, which sign-off's frozen placement comparison passes over, as they have
no signal pins) and every SRAM macro to the frozen chip's final database;
bad input: lane 0's D macro moved 10 um (``make self-test-frozen-macro``).

``scripts/clock_tree_report.tcl`` (``make clock-report``) is a report, not a
check: at each corner, in a session of its own, it gives every clock's
insertion delay to its registers and SRAM clock pins, the skew over all
sinks and within each lane, the lead of each SRAM's clock pin on its lane's
registers, and the skew of ``core_clk``'s gated branches against its free
tree. It fails when an input is missing, a SPEF cannot be read, a clock pin
has no parasitics or a clock has no sinks (seen on a missing SPEF, a SPEF cut
to its header and a SPEF without one leaf net).
