r25: Insertion delay and hold-cell trials
=========================================

Trials of the clock tree's route-stage padding, the SRAM clock lead and
shared SRAM ties, at four threads each, two or three side by side. Trials
t19 to t23 start from the base flow's placed database of run r22 (commit
1050ad3's placement, 8 threads) with ``scripts/tree_trial.sh``; trials fp1 to
fp94 start from a new floorplan and placement at four threads with shared
SRAM ties (commit 908ecee's ``flow/scripts/floorplan.tcl``), each in its own
work folder under ``build/trials``; a release run of commit 908ecee, which
has the same placement (its placed database has the same checksum), was
stopped after its global route. All were judged by ``make clock-report``
on the global-route estimate (``CLOCK_PARASITICS=global_route``), and where
named by ``scripts/hold_cells.tcl`` and a cell-area count of the database.
Trial t18 of run r22 is Release 1.1's tree (run r24) and stands as the
reference.

What was read first
-------------------

On t18's global routes every ``core_clk`` register is behind two to eleven
``sg13g2_buf_2`` balance buffers (13 registers two, 887 four, 1,118 five,
1,021 six, 948 seven, the rest eight to eleven). The lane 2 loop branch's
registers run through eleven of them (1.27 ns), and the latest register of
all, in drop FIFO word 6, through seven. The tree stage padded its branches
to 2.661 ns on placement estimates; global routing slowed some padded
branches more than the rest, and the padding on global routes, placed on top,
took the latest of them (3.268 ns) as its target. The insertion delay was
thus set by the padding and not by the tree (design review, row C8).

Run r24's sign-off SPEF also showed where the SRAM inputs' delay cells come
from: at fast the SRAM hold time is 0.36 to 0.41 ns and the SRAM clock led
the lane's registers by only 0.2 to 0.3 ns, while the SRAM inputs' setup
slack at slow was 2.47 ns (``A_ADDR``) to 5.96 ns (``A_DIN``). Its tie cells:
2,090 of the 2,119 ties drive one SRAM byte-mask or BIST pin each
(15,380 um2).

The error-bound change's final database of run r24, read by hand with
``make clock-report`` on its sign-off SPEF, passes every limit but the
insertion delay (3.264 ns): lanes 0.162 to 0.238 ns, all registers
0.252 ns, SRAM leads 0.36 to 0.49 ns early and 0.55 to 0.70 ns late.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - trial
     - change
     - result on the global routes (slow)
   * - t19
     - tree stage's balance buffers taken out on global routes, padding
       done again from the bare tree, ahead of the route-stage repairs
     - stopped: ``EST-0104`` (inconsistent parasitics state) at the first
       ``estimate_parasitics`` after the balance; the flow's target was
       3.009 ns; the sizing round made the latest register later (2.965 to
       3.009 ns)
   * - t20
     - t19 with an SRAM lead of 0.8 ns
     - stopped the same way
   * - t21
     - the balance after the repairs again, tree stage's padding taken out,
       SRAM lead 0.8 ns, sizing rounds that make the latest register later
       undone
     - insertion 2.997 ns, lanes 0.135 to 0.159 ns, all registers 0.199 ns,
       SRAM lead 0.68 to 0.81 ns early and 0.82 to 0.96 ns late; delay
       cells 1,162 (SRAM 671, pixel 180, scan 208, register 59, other 44).
       The registers behind no balance buffer ended at 2.81 ns against the
       2.985 ns target: each ``buf_2`` loads its driver less than the pin
       it pads
   * - t22
     - t21 with a second padding pass from the bare tree to a target
       lowered by that gain less the 60 ps step (0.089 ns), SRAM lead 0.7 ns
     - insertion 2.927 ns, lanes 0.131 to 0.189 ns, all registers 0.216 ns,
       SRAM lead 0.59 to 0.67 ns early and 0.75 to 0.84 ns late; delay
       cells 1,213 (SRAM 740, pixel 180, scan 197, register 57, other 39);
       standard cells 675,960 um2 (t18: 683,359 um2)
   * - t23
     - t22 with up to a third pass
     - as t22 (no third pass: the flow's own estimate after pass 2 read
       3.071 ns with no gain left, where the report reads 2.927 ns)
   * - fp1
     - new floorplan and placement with shared SRAM ties, t22's scripts
     - 332 ties on SRAM pins (1,776 removed), 343 ties in all; tree stage
       2.761 ns (t18: 2.661 ns), one trunk buffer; global route stopped on
       a log line with every register padded (fixed in fp3)
   * - fp2
     - fp1 with a trunk buffer only every 1,200 um
     - tree stage 2.659 ns, but 5.055 ns on the global routes before
       padding (4.066 ns after): rejected
   * - fp3
     - fp1's placement, second pass with the whole estimated gain (0.356 ns)
     - insertion 2.868 ns, but lane 3 0.348 ns and two SRAM late leads
       1.012 and 1.021 ns over their limits; delay cells 1,987 (SRAM 1,126,
       scan 406): the route-stage hold repair ran on the unbalanced tree
       before the padding; standard cells 673,436 um2
   * - fp4
     - fp3 with the lowering capped at 0.10 ns
     - insertion 3.681 ns and all registers 0.942 ns, lane 1's SRAMs
       clocked after their earliest registers (-0.19 to -0.13 ns), where
       the flow's own estimate had about 3.0 ns: the parser table 1 branch
       reaches its feed 0.86 ns after the hub on a 1,654 um hub net
   * - fp5
     - fp4 with the balance between the test-control repair and the timing
       repair
     - stopped with ``EST-0104`` after the balance, as t19

   * - fp6
     - fp1's placement, hubs over compact groups of at most six feeds
       (halved across the longer side) in place of south-to-north bands,
       route stage of run r24 (no stripping)
     - tree stage 2.826 ns (bands: 2.761 ns); 3.692 ns on the global routes
       before padding, 3.344 ns after sizing: rejected
   * - fp7
     - fp6 with the stripping and second pass of fp4
     - 3.263 ns after the first pass, 3.234 ns after the second strip:
       no better than fp4
   * - fp8
     - fp7 with the stripping done by the resizer's ``remove_buffers``
     - stopped with ``EST-0104`` inside the strip
   * - fp92, fp93
     - release scripts (no stripping) with the tree stage's ``core_clk``
       padding limited to two or three rounds
     - 3.490 and 4.094 ns on the global routes before padding; fp92's
       sizing round made the latest register later (4.020 ns) and undoing
       it gave 4.005 ns, not 3.490 ns: each incremental reroute of the
       touched clock nets made them slower
   * - fp94
     - release scripts with a detailed placement before each tree-stage
       estimate
     - 3.952 ns before padding, 3.867 ns after sizing
   * - stopped release run
     - commit 908ecee: SRAM lead 0.7 ns, sizing undo, shared SRAM ties,
       route stage of run r24
     - 4.043 ns on the global routes before padding, 3.957 ns after sizing;
       stopped

What was taken into the release run
-----------------------------------

* Taking the tree stage's padding out on global routes and padding twice,
  the second pass lowered by at most 0.10 ns (t22, t23 on run r24's
  placement, which the release run shares: 2.927 ns).
* The SRAM lead of 0.7 ns (0.5 ns before): fewer SRAM input delay cells
  (t18 812, t22 740, t21 at 0.8 ns 671), while the late lead stays below
  its 1.0 ns limit with room for the flow's estimate being 0.1 ns off the
  report (t21 read 0.96 ns at 0.8 ns).
* Undoing a sizing round that makes the latest register later (t19).

Withdrawn: the shared SRAM ties (fp1: 2,119 to 343 tie cells, about
12,900 um2). They change the placement, and on that placement every tree
tried reached 3.27 to 4.09 ns on the global routes against 3.19 ns on run
r24's (trials fp3 to fp94, the stopped release run); the cause lies in the
clock nets' routes on that placement, not in the ties, but it was not
found in this run. Also not taken: compact hub groups (fp6, fp7).

Findings that stay open for row C2:

* On fp1's placement the flow's own estimate and the report on the same
  global routes parted by up to 0.7 ns after the stripping (fp4), where a
  1,654 um hub net took 0.86 ns to its farthest feed.
* Every incremental reroute of the clock nets that a round touched made
  them slower (fp92), so rounds of sizing and padding on global routes
  cost insertion delay of their own.
* The balance leaves the estimator in a state that stops the next
  ``estimate_parasitics`` after a constraint change (``EST-0104``, t19, fp5,
  and fp8 with the resizer's own removal), so the route-stage repairs
  cannot follow it and run on the tree before its second balance (fp3:
  1,987 delay cells on the global routes against 1,213 in t22).

Not judged in these trials: setup and hold slack (the route stage's figures
include the drop outputs' two-corner artefact, -3.65 ns and -1.04 ns in every
trial as in t18), power, and detailed routing.
