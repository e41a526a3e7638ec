Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it: pad and area counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. A second reading of the plan
added cases S1 to S5. Each finding below was shown by a failing case. The
last column names the test or run that covers it. Bench runs are the
top-level testbench's runs (``+test=NAME``), and flow runs are recorded in the
run records.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - ``core_clk`` starts after ``rst_n`` rises, so the pixel side leaves
       reset, sees an empty FIFO and takes words while the core is still in
       reset. A one-cycle error clear from the 8.695 ns clock is missed by
       the 10 ns clock in about 13% of writes.
     - high
     - A core-ready level, synchronized into the pixel domain, holds
       ``host_pause`` and blocks FIFO writes. The error flag itself lives in
       the core domain and crosses as a level, so a clear is never a pulse.
     - bench ``late_core_clk``, ``errors``
   * - R2
     - With four equal strips, T3 starts 6.3 um inside the keep-out and 82 of
       its Metal2 pins open onto blocked Metal1 to Metal4.
     - high
     - Lane 3's strip is about 171 um tall, putting the E3/T3 pin edge near
       y 290 um with a 40 um channel above the keep-out.
     - floorplan check in CI; placement and routing of runs r01 to r07,
       r09, r11 and r13
   * - R3
     - Back-to-back macros placed touching leave Metal2 shapes 0.05 um apart
       (rule 0.21 um), and D2 against T3 shorts VDD to VSS on their Metal4
       columns.
     - high
     - At least 5 um between the backs of every pair. TopMetal1 straps stop at
       each macro edge.
     - floorplan check in CI; LVS clean in the whole sign-offs of runs r04,
       r06, r07, r09, r11 and r13; DRC of runs r06, r07, r09 and r11 clean
       (the SRAMs are black boxes to its deck), r13's markers all on the new
       pad straps
   * - R4
     - A word dropped on overflow shifts the row by one, so a pixel word is
       read as a header that can decode as a table load.
     - medium
     - Overflow is fatal: ``host_pause`` and ``host_error`` held, every word
       discarded until ``rst_n``.
     - bench ``overflow``
   * - R5
     - A row of odd width leaves its last pixel in the packer's half word.
     - medium
     - The last word of every row is completed with "none" codes, and credits
       count FIFO words.
     - bench ``widths``
   * - R6
     - Two lanes give a 53% core of about 1,310 um, whose pad row holds only
       17 of the 20 pads per side.
     - medium
     - ``LANES`` is 4 for this package. The RTL keeps the parameter.
     - first synthesis cell count in the run records
   * - R7
     - The cell ceiling lets synthesis reach three times the planned size, and
       ``head_ready`` has no locked crossing.
     - medium
     - Not adopted. The ceiling guards against runaway synthesis, and the
       planned size is held by the cell count at first synthesis. Crossings
       follow the implementation's register names, so the project lists them.
     - size check, crossings check, bench ``head_ready``
   * - R8
     - A table load between two rows of a page can neither wait for the next
       page nor leave the page untouched.
     - low
     - Table loads and media writes are accepted only between pages. Inside a
       page they set ``host_error`` and their payload is skipped.
     - bench ``table_in_page``
   * - R9
     - With 20 pads spread evenly, three east slots face the keep-out.
     - low
     - East pads placed explicitly: an I/O supply pair in the two lowest
       slots, outputs above.
     - floorplan check in CI
   * - R10
     - TopMetal2 runs parallel to the 0.44 um Metal1 rails, so no TopVia2 stack
       fits on a rail.
     - low
     - TopMetal2 joins TopMetal1 only. TopMetal1 joins the rails and the SRAM
       supply columns.
     - sign-off grid check, passed on runs r03 to r07, r09, r11 and r13;
       static IR drop 0.26% on VDD and 0.24% on VSS in runs r06 to r11,
       0.25% and 0.22% in r13, fed at every core supply pad (limit 3%)
   * - S1
     - On a right-to-left row the table index {x-1, x, x+1} names the wrong
       neighbor as the one behind, so every second row uses the wrong entry.
       Symmetric tables hide it.
     - high
     - The index is formed in travel order (behind, above, ahead), as the
       specification's section Overlap table states.
     - model test of a mirrored row with an asymmetric table, bench
       ``workload``
   * - S2
     - A page abort just after a row resets state while pixels are in flight,
       losing codes and their credits until issue stops for good.
     - high
     - The abort waits for empty lanes like every register write, only closes
       the page, and never touches credits, the packer or the FIFOs.
     - bench ``abort``
   * - S3
     - Scan capture clocks all three trees from ``core_clk``, and no mode
       checks hold across the FIFO pointers between trees of unequal delay.
     - medium
     - A capture mode (``test_mode`` 1, ``scan_en`` 0, 40 ns) is timed by
       sign-off for setup and hold at every corner, so paths between the
       trees are checked like any other same-clock path.
     - sign-off timing of mode ``capture``
   * - S4
     - Pause raised with seven entries free leaves no room for the image
       controller's stop latency, and an overflow is fatal.
     - medium
     - The pixel FIFO has 32 words, ``host_pause`` rises at 16, and the host
       may send at most 12 more words after it sees the flag, the word
       taken at that edge included.
     - bench ``pause``
   * - S5
     - A register write between rows can act while the previous row's last
       pixels are still in the lanes, so the result depends on traffic timing.
     - medium
     - Every register write, table load and row header waits for empty lanes.
       MEDIA and WIDTH are accepted only between pages.
     - bench ``widths``, ``abort``

Error-bound change
------------------

The plan of the error-bound change (the ERROR_BOUND register and the clamp
before each lane's error-line write data, built as an ECO on the frozen
chip's database) was read in the same way, against the requirements and the
plan alone, before its RTL was written. Rows E1 and E2 came from the first
reading of the plan, E3 to E8 from a second one. The change's sign-off and
own checks that cover them ran in run r19, trial T6, on the frozen chip's
signed-off database (``SIGNOFF OPEN woodchuck_eco`` on the routing tool row
alone), and again in the release run r20, which rebuilt the same database
(same MD5 sum) and gave the same verdict and figures.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - Copying fresh cones for E's data pins sweeps away the frozen hold
       delay cells in front of ``A_DIN``, displaced fill removes cells, and
       repair resizes and moves the hold registers, so the change could
       never pass a [frozen] table that keeps placement.
     - high
     - The clamp goes between the hold register and the frozen delay cells,
       which stay. Frozen cells are locked and left out of repair, which
       works on new cells alone before the incremental detailed route. The
       goals are no cell moved and no cell removed beyond a named list.
     - the change's sign-off in run r19 (trial T6): ``frozen`` 5 of 5, 0
       cells moved, removed or resized
   * - E2
     - A 9-bit bound taken from the low bits of the 16-bit value wraps: 512,
       meant as no bound, gives 0 and zeroes every stored error, and 600
       gives 88.
     - low
     - A written value of 511 or more sets the bound to 511.
     - bench ``bound_values`` (writes of 0, 16, 288, 511, 512, 0xFFFF)
   * - E3
     - The sign-off command's placement comparison skips cells without
       signal pins, so fill cells listed under ``except`` match no change
       and the ``frozen`` check fails on its list. A removed-cells goal taken
       from such a list can catch nothing.
     - high
     - Only logic cells that the change removes are listed, each with its
       reason, and the removed-cells goal is their count (0 when the clamp
       is only inserted).
     - the change's sign-off in run r19 (trial T6): ``frozen`` 5 of 5 with
       an empty ``except`` list, 0 cells removed
   * - E4
     - Placing every new cell beside E would put the register's decode and
       saturation, which read about 26 frozen ``word_data`` nets, a
       millimetre from the parser, on nets whose frozen drivers repair may
       not touch.
     - medium
     - The register and its decode are placed beside the parser. Only the
       nine new register outputs, new nets that repair may buffer, run to
       the lane copies beside E.
     - the change's sign-off in run r19 (trial T6): electrical 28 of 28 and
       slack 51 of 51
   * - E5
     - The 45 new flops load frozen clock, reset and ``scan_en`` nets. A
       lane copy on the early SRAM clock branch would miss the 1.05 ns hold
       at ``A_DIN`` by about 0.35 ns at slow.
     - medium
     - The lane copies have no reset: they load every cycle and take 511
       within one clock edge while ``rst_n`` is low. New flops hang on new
       leaf buffers (two per unit, at most eight flops each) that join the
       parent nets of ungated ``core_clk`` register leaves, never the SRAM
       branch, because every existing leaf is full at the fanout limit of
       8. ``scan_en`` reaches them through a new buffer per unit.
     - bench ``bound_reset`` for the reset-free copies; the change's
       sign-off in run r19 (trial T6): clocks 18 of 18 (worst register
       clock 127.51 ps) and hold +0.063 ns. The taps keep off parent nets
       that clock a register themselves: trial T5 put one on such a net and
       slowed that register's clock to 160.6 ps.
   * - E6
     - Linking new flops into the nearest chain can put a ``core_clk`` flop
       right behind a ``pix_clk`` flop with no lockup latch, and the chain
       lengths that the scan shift simulation uses change.
     - medium
     - New flops are stitched only between two ``core_clk``-tree flops of
       one chain, and the chain description is written from the stitched
       database.
     - scan shift simulation of the change's netlist in run r19 (trial
       T6): four chains, 3,068 shifts
   * - E7
     - The plan's estimate of about 1,500 cells is low, so a goal of twice
       the estimate would rest on the wrong figure.
     - low
     - The estimate is the synthesis of the patched RTL: 1,870 cells more
       than the frozen synthesis, 45 of them flops (``make bound-synth``).
       The added-cells goal is twice that, 3,740.
     - synthesis of the patched RTL
   * - E8
     - The plan does not say what a page abort does to the bound, so a
       testbench cannot predict the codes of the next page.
     - low
     - A page abort and a page start leave ERROR_BOUND unchanged, and only
       ``rst_n`` returns it to 511.
     - bench ``bound_abort``

Clock trees
-----------

The clock tree plan (Woodchuck specification, Clock trees) was read with its
scripts, the constraints and the clock tree report, against the requirements,
by working cases through the three modes and corners, with cell figures from
the kit's Liberty tables and trial figures from run r22. The readings of the
forwarded ``drop_clk`` (about 1.1 ns of setup and 2.5 ns of hold at slow at
the head driver), the lockup latches (any offset between trees below 20 ns is
safe at the 40 ns shift clock) and the pixel input setup (3.5 to 4.0 ns of
slack at slow) found no failing case. Rows C1 to C7 name run r23, the
first release run of the plan, in their last column where they have not
been covered again since; row C8 came from a reading of run r24's clock
paths, and the rows that it changed name run r26; rows C9 and C10 came
from a reading of run r27's clock paths and trials, and row C11 from
a reading of run r30's clock paths and trials.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - The padding on global routes looked for the pixel clock's test mux
       among the loads of the ``pix_clk`` pad's net, where the tree stage
       had already put four delay cells. Trials t15 to t17 stopped in global
       routing with ``FLW-0974``.
     - high
     - The search follows the delay cells to the mux.
     - global routing of trial t18 and of run r23
   * - C2
     - The 3.0 ns ``core_clk`` insertion limit is out of reach. The gate
       feed clocks the latest gate at 1.62 to 1.70 ns, the latest register
       is at 2.63 to 2.80 ns on placement estimates, and global routing
       moves it 0.65 to 0.69 ns later (3.28 to 3.34 ns in trials t15 to
       t17). Padding only raises the early branches, sizing up the slow
       stages gained 6 ps (trial t18), and the clock gates and ``buf_16``
       cannot be sized up.
     - high
     - Found in run r24's paths (row C8): the padding on global routes
       stacked on the tree stage's and ratcheted the target up. The tree
       stage's padding is now taken out first and the padding done twice
       (2.927 ns on the global routes of trials t22 and t23, against
       3.255 ns in trial t18). On another placement it missed (trial fp4:
       3.68 ns on the report, about 3.0 ns on the flow's own estimate).
     - ``make clock-report`` on the final databases of run r26
   * - C3
     - Padding ``pix_clk`` on global routes puts ``buf_2`` above the pixel
       capture registers after their shift-mode hold was repaired, and the
       repair on the routed database leaves input ports alone. Two such
       buffers (about 0.07 ns each at fast) and the 0.10 ns that run r13
       lost from estimate to extraction leave ``pix_d`` at about -0.04 ns.
     - high
     - ``pix_clk`` is balanced at the tree stage alone. Its skew on global
       routes without padding was 0.13 ns (trial t12).
     - sign-off hold in ``shift`` and ``capture`` at fast in run r23
   * - C4
     - The SRAM lead is judged at slow, but it is 0.15 to 0.25 ns smaller
       at fast, because the SRAM clocks run through long feed wires and the
       register clocks mostly through cells. On the global routes of trial
       t12 lane 2's E led by 0.102 ns at slow and trailed by 0.110 ns at
       fast, so its ``A_DIN`` hold of 0.37 to 0.42 ns at fast falls on the
       delay cells alone.
     - medium
     - The planned lead is 0.7 ns at slow in place of 0.5 ns, which leaves
       about 0.4 ns at fast; the hold repair covers the rest of the SRAM
       inputs with delay cells (812 on the global routes of trial t18 at
       0.5 ns; 740 at 0.7 ns and 671 at 0.8 ns in trials t22 and t21, which
       also took the tree stage's padding out). The lead is still judged at
       slow alone.
     - sign-off hold at fast on the SRAM inputs in run r26
   * - C5
     - The repair on the routed database moves a clock gate that lies more
       than 100 um from its root buffer, and adds a ``buf_16`` to a slow
       leaf, after the last padding. A gate moved 300 um makes its branch
       about 0.26 ns earlier at slow.
     - medium
     - In run r26 this set the insertion delay: a leaf net of the parser's
       table 3 copy with 0.174 ns of slew at typical got a ``buf_16`` for
       two of its eight sinks, which put them 0.26 ns later (3.091 ns,
       against 2.95 ns for the lanes' latest registers). The repair now
       clones the leaf buffer, driven from the leaf's own input net, where
       that net has room under the fanout limit. In run r27 the clone stood
       240 um from its input net's driver and still left the two registers
       0.05 ns after the rest (3.051 ns); the root buffer of row C9 gives
       the margin for it. Gate moves are left as they are.
     - ``make clock-report`` on the final databases of runs r23, r26, r27
       and r28
   * - C6
     - The error-bound change's new leaf buffers hang on parent nets of the
       ungated leaves. A padded leaf's parent is driven by a ``buf_2``, and
       a new leaf there slows the padded branch. Where the first level
       lacks room, the climb to the next level can copy a ``buf_2`` as the
       new leaf's cell.
     - low
     - Parent nets driven by a ``buf_2`` are skipped. On run r24's change
       the lanes' skews were 0.16 to 0.24 ns (clock tree report run by hand
       on its final database). The climb case is left open.
     - the change's clock tree report (``make bound-checks``) in run r26
   * - C7
     - The lead window takes the 60 ps threshold as the padding step, but
       one ``buf_2`` is 0.13 to 0.16 ns at slow, so an SRAM clock can end
       up to 0.56 ns before the target and the lead against a lane's
       earliest register can fall to 0.04 ns.
     - low
     - With the planned lead of 0.7 ns, the window's early end has 0.35 ns
       to spare against a lane skew of 0.3 ns; its late end allows the
       padding step and 0.1 ns between the flow's estimate and the report.
     - ``make clock-report`` on the final databases of run r26
   * - C8
     - Global routing slowed some branches that the tree stage had padded
       more than the rest, so the padding on global routes, placed on top
       of the tree stage's, took one of them as its target and padded the
       others up to it. In run r24 every ``core_clk`` register was behind at
       least two balance buffers, the latest of them behind 1.26 ns of
       them, and the insertion delay was 3.26 ns.
     - high
     - The tree stage's balance buffers are taken out before the padding
       on global routes, which is done twice (run r25, trials t19 to t23).
       Open: on another placement (trials fp3, fp4) the report on the global
       routes and the flow's own estimate parted by up to 0.7 ns.
     - ``make clock-report`` on the final databases of run r26
   * - C9
     - The ``core_clk`` pad's core-side output drove the tree's first three
       ``buf_16`` over about 1 mm of wire (247 fF on the global routes of
       run r27): 0.34 ns through the pad and 0.5 to 0.7 ns of slew at those
       buffers, which added to every register's insertion delay.
     - high
     - A ``buf_16`` root buffer on the core's edge beside the pad's pin
       takes the pad's loads; the latest register came 0.16 ns earlier on
       run r27's global routes (placement estimates), and 2.846 ns on the
       global routes of trial t25 against 2.956 ns (t24).
     - ``make clock-report`` on the final databases of run r28
   * - C10
     - An early ``pix_clk`` branch for the pixel capture registers moves
       their shift hold from the pixel inputs to the paths out of them into
       the pixel FIFO and along the scan chains, where the full tree that
       captures those paths drifts from the estimate to the routed wires as
       it did for the pixel inputs.
     - medium
     - Not taken: trials t26 and t27 of run r27 (pixel input delay cells
       176 to 139; 46 or, with the 0.3 ns margin, 87 on the capture
       outputs; 1,229 delay cells in all before, 1,226 and 1,266 after).
     - trials t26 and t27, run r27
   * - C11
     - The gate feed's hubs were split south to north alone, so each hub
       net ran across the whole core (1.2 to 1.7 mm, six loads). On run
       r30's placement one such net's global route put a sink 0.84 ns after
       its driver (0.43 ns on run r29's routes of the same net), and the
       balance padded every other branch up to it: ``core_clk`` insertion
       4.08 ns, about 860 more delay and hold cells.
     - high
     - The hub tree is built top down: at most eight feeds within 800 um
       share a hub, a wider set is cut into four at the medians of its
       widest sides (trials on run r30's placement, global routes before
       padding: 3.65 ns as before, 3.32 ns with levels of compact groups,
       3.38 ns with halving to 600 um, 3.15 ns with quarters to 800 um).
     - trials hub600, hubtree and quad800 on run r30's placement; run r31

Faults of Release 1.1
---------------------

Three faults were found in Release 1.1 (run r29) by reading the interface
and the requirements against the RTL, the constraints and the sign-off
configuration. Each was shown by a failing case; the repair is laid out and
signed off as a new layout of both databases. A fourth, F4, lay in the power
ring of every layout up to run r31: the kit's recommended rule TM2.bR marks
it in run r31's GDS, where sign-off's run of the kit's deck found nothing.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - ``scan_en`` at 1 with ``test_mode`` at 0, which the interface allows
       (the pad has no pull, and the level must not matter outside test),
       opens every clock gate, and in the netlist selects every scan flop's
       scan input: payload words of a table load are read as headers and
       ``host_error`` rises (bench ``errors`` with ``+scan_en=1``: "errors
       segment 1 (word 2): host_error 1, expected 0" on Release 1.1's RTL).
     - high
     - One AND gate (``wc_scan_enable``) makes ``scan_en`` and ``test_mode``
       the one scan enable of every clock gate's test enable and, through
       ``scan_replace.tcl``, of every scan flop's SCE; that script stops if
       the net is not driven by the gate.
     - bench ``errors`` with ``+scan_en=1`` on the RTL and in gate
       simulation of both netlists, scan shift simulation; runs r30 on
   * - F2
     - The drop port was timed with 10 pF on every pin and a 50%
       ``head_clk``. With ``drop_clk`` lighter than the data, its pad is
       earlier by up to the pad's delay spread (1.67 ns rising from 1 to
       10 pF at slow), and with a shorter high time the window shrinks; the
       setup margin of +0.38 ns (run r29) is gone once ``drop_clk`` is about
       2 pF lighter than the data.
     - high
     - The interface states a high time of 48% to 52%; the SDC draws 4.8 ns
       and widens the output budgets by the pad's spread per edge and
       corner and by the 0.4 ns of duty cycle; delay cells ahead of the
       ``drop_clk`` inverter centre the port. At slow no delay meets both
       setup and hold with the kit's 16 mA pads; the miss is listed in
       ``signoff/pending``.
     - sign-off timing of the drop port at every corner, runs r30 on
   * - F3
     - The FIFO pointer crossing entries allowed every bit of both binary
       counts as a synchronizer source, so a lower binary bit wired to a
       synchronizer, the classic FIFO fault, would pass.
     - medium
     - The entries name the Gray buses and only the top register of each
       count that synthesis merges with the equal Gray bit, by instance.
     - sign-off ``crossings`` (11 of 11), runs r30 on
   * - F4
     - The ring's TopMetal2 edges on the south and north, 15 um wide, ran
       2 um apart over 1,887 um, and the core's last TopMetal2 strap (10 um)
       ran 4.8 um below the north edge over 1,781 um, under the kit's
       recommended 5.0 um between wide TopMetal2 lines (TM2.bR): three
       markers at (1270.08, 342.38), (1270.08, 2197.78) and (1283.68,
       2179.38) um in run r31's GDS. The kit's deck, run flat as sign-off
       runs it on this die, lets a wide line's edge shield itself and marks
       none of them.
     - medium
     - The TopMetal2 ring edges are 13 um wide, 5 um apart and 5.5 um off
       the core (5.8 um from the last strap), reaching as far out as the
       TopMetal1 edges, which keep 15 um, 2 um and 4.5 um; Metal1 to TopVia1
       of the grid are unchanged. Sign-off runs the project's form of the
       rule, without shielding (``signoff/rules/recommended.drc``).
     - sign-off ``drc`` item ``own/recommended`` on both GDS files, ``make
       self-test-recommended``; run r32
