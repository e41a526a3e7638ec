r22: Clock tree trials
======================

We rebuilt the base flow to placement on this machine (commit 1050ad3's
RTL, constraints and floorplan, 8 threads) and ran nineteen trials (t0 to
t18) of the tree stage on copies of its ``3_place.odb``, four threads each,
two or three side by side (``scripts/tree_trial.sh``). Ten of them went on
to global routing, and three of those (t15 to t17) stopped in the padding
of the pixel clock there (design review, row C1). Each was judged by ``make clock-report`` on the flow's placement
estimate, and on the global-route estimate where it had one
(``CLOCK_PARASITICS=placement`` or ``global_route``), and by
``scripts/tree_cells.tcl`` (tree cells, clock wire, delay cells, area and
OpenSTA's power at typical with default activities, which is the flow's
estimate and not sign-off's).

Trial t0 is Release 1.0's tree. On the global-route estimate its figures
are within 0.12 ns of Release 1.0's signed-off ones (run r21: insertion
3.375 ns, skew 1.40 ns), so global route is where the trees were judged.
The clock tree report with its new limits fails on it, as it must
(exit 1, 21 figures over, among them ``LIMIT core_skew core_clk 1.229 0.500
FAIL`` and ``LIMIT core_insertion core_clk 3.260 3.000 FAIL``).

What the trials showed
----------------------

* A buffer list alone (t1, t2) halves the tree's area but not its skew.
  The gated branches stay up to 1.0 ns behind the free registers. The tree
  builder feeds the forty ``core_clk`` gates from a tree of their own with
  leaves that serve gates 800 um apart (a gate clocked at 1.6 to 1.9 ns), and
  its latency balancer inserts nothing (``CTS-0036 inserted 0 delay
  buffers``) with or without ``-delay_buffer_derate``, dummy loads or macro
  clustering (t3 to t5).
* Feeding the gates from the free registers' tree (t6) moved 7 of 40: no net
  near the big branches' gates arrives early enough. A trunk, hubs and feeds
  of our own (t8 to t10) put the gates at 1.27 to 1.62 ns. With the SRAM
  clocks on the same feeds (t10), every SRAM got its lead within 0.43 to
  0.50 ns, where the old taps had put one 0.8 mm from its pin.
* Padding at the highest early point, with lone registers on upper nets
  padded too (t12), gives 0.11 to 0.22 ns of lane skew on placement
  estimates. Global routing then moves arrivals by 0.4 to 0.6 ns, unevenly
  (t12: lanes 0.26 to 0.56 ns), so the padding is run again on the global
  routes (t15, t18), which brings the lanes to 0.11 to 0.17 ns.
* ``sg13g2_buf_8`` above the leaves (t9, t14) in place of ``buf_16`` saves
  12,000 um2 but is 0.6 ns slower on global routes. ``buf_8`` leaves (t16)
  or ``buf_16`` branching (t17) gain 0.02 and 0.06 ns of insertion for
  about 4,000 and 11,000 um2. Sizing up the slow stages of the latest paths (t18)
  gained 6 ps at the tree stage and 12 ps on global routes.

The insertion delay stays over its 3.0 ns limit in every trial: 3.21 to
3.34 ns on the global-route estimate. The pad takes 0.66 ns, the trunk,
hubs and feed 0.6 to 1.0 ns, a big gated branch 1.05 to 1.15 ns with its
gate, and global routing adds 0.4 to 0.6 ns on top. The three attempts at
it (t12, t17, t18) are above. The release goes on with the limit missed.

Before and after
----------------

Tree stage on placement estimates, and global route (grt) where noted, at
slow unless marked fast. Skews are over registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - t0 (Release 1.0's tree)
     - t12
     - t18 (released)
   * - clock tree cells
     - 1,901 ``buf_16``, 27 ``buf_8``, 14 small, 244 inverters
     - 587 ``buf_16``, 517 ``buf_8``, 475 ``buf_4``, 537 ``buf_2``
     - 588 ``buf_16``, 575 ``buf_8``, 416 ``buf_4``, 538 ``buf_2``
   * - clock tree area (um2)
     - 88,833
     - 50,598
     - 51,164
   * - dummy loads
     - 308
     - 0
     - 0
   * - clock nets, half-perimeter wire
     - 1,963, 292 mm
     - 2,202, 277 mm
     - 2,203, 276 mm
   * - ``core_clk`` insertion, tree / grt (ns)
     - 2.846 / 3.260
     - 2.725 / 3.207
     - 2.713 / 3.255
   * - ``core_clk`` skew, tree / grt (ns)
     - 0.875 / 1.229
     - 0.215 / 0.617
     - 0.200 / 0.187
   * - lane skew, tree / grt (ns)
     - 0.48 to 0.81 / 0.63 to 1.08
     - 0.11 to 0.22 / 0.26 to 0.56
     - 0.10 to 0.20 / 0.11 to 0.17
   * - lane skew at fast, grt (ns)
     - 0.34 to 0.64
     - 0.15 to 0.30
     - 0.09 to 0.19
   * - ``pix_clk`` / ``head_clk`` skew, grt (ns)
     - 0.394 / 0.181
     - 0.129 / 0.081
     - 0.156 / 0.088
   * - delay cells after the tree stage's repair
     - 1,462
     - 1,004
     - 986
   * - standard-cell area at the tree stage (um2)
     - 716,501
     - 670,787
     - 671,059
   * - clock power, flow's estimate (mW)
     - 31.6
     - 18.2
     - 18.5

The global-route figures of t18 include the padding on global routes of
``pix_clk``, which the release leaves out (see the design review, row C3).

Delay cells by cause
--------------------

``scripts/hold_cells.tcl`` on the tree stage's database follows each chain of
delay cells to the pins it ends on:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - cause
     - t0
     - t18
   * - SRAM inputs
     - 858
     - 712
   * - pixel inputs
     - 157
     - 166
   * - scan inputs (SCD)
     - 267
     - 34
   * - register data inputs
     - 115
     - 23
   * - other
     - 65
     - 51

The skew between branches cost most of the scan and register ones. The
pixel capture registers now sit at the balanced ``pix_clk`` insertion, not
on an early branch, so the pixel inputs keep their delay cells. The
functional repair's hold margin at the tree stage (``HOLD_SLACK_MARGIN``
0.08 ns) stays, since the pixel inputs' shift hold lost 0.10 ns from the
placement estimate to sign-off in run r13. The repair stage's own margin
goes from 0.10 to 0.05 ns, since its estimate gave sign-off's hold to the
picosecond in run r10.

Not run here: sign-off's power, detailed routing and the repair stage on the
new tree. They come with the release run, r23.
