r27: routed clock slew repair by cloning, and trials t24 to t27
===============================================================

A clean clone of commit 3034d34 ran ``make signoff`` at the pinned 8
threads from 09:00. It differs from run r26's commit in the clock slew
repair on the routed database alone: a leaf net over 140 ps of slew at
typical gets a clone of its leaf buffer, driven from the leaf's input net,
in place of a ``buf_16`` in series (design review, row C5). Its placed
database is run r24's and r26's (MD5 ffe8b7ff…), and its global-route
database gave run r26's figures (2.927 ns insertion on the global-route
estimate of the clock tree report).

Frozen chip
-----------

``SIGNOFF OPEN woodchuck (not signed off): 27 passed; open: routing``, the
routing ``top_layer`` ``tool:`` row alone::

    figures: bench_mpixel_per_s=99.9 synth_cells=27213 die_area_um2=6.4516e+06
    core_area_um2=3.292e+06 cell_area_um2=6.7876e+05 wire_length_um=2.2398e+06
    power_mw=84.608 period_ns=8.695 setup_slack_ns=0.41121 hold_slack_ns=0.052039
    timed_endpoints=43224 exceptions=26 excepted_endpoints=204 max_delays_ns=8

The repair's first round found the same leaf as in run r26
(``clknet_4_7__leaf_u_core.u_parser.g_table[3].copy_clk``, 0.174 ns) and
cloned its ``buf_16`` for two of its eight sinks; its second and third
rounds found none. The clock tree report on sign-off's extraction (run by
hand on this run's database) still fails the insertion delay alone::

    LIMIT core_skew       core_clk    0.378   0.500 PASS
    LIMIT core_insertion  core_clk    3.051   3.000 FAIL
    LIMIT core_lane_skew  lane0       0.251   0.300 PASS
    LIMIT core_lane_skew  lane1       0.234   0.300 PASS
    LIMIT core_lane_skew  lane2       0.163   0.300 PASS
    LIMIT core_lane_skew  lane3       0.157   0.300 PASS
    LIMIT pix_skew        pix_clk     0.136   0.300 PASS
    LIMIT head_skew       head_clk    0.092   0.300 PASS

The 3.051 ns belongs to the same two registers. The clone stands beside
them, 240 um from the driver of its input net: 0.097 ns of wire to it and
0.199 ns through it, against 0.046 and 0.197 ns for the leaf that it was
cloned from (2.999 ns). The lanes' latest registers are at 2.868 to 2.954
ns, as in run r26. The route ``top_layer`` item of sign-off 1.6d, run again
on this database on its own, fails as before on the 60 ports at their bond
pads on TopMetal2.

Reading of the latest clock path
--------------------------------

On this run's global routes the latest register's path (table 3 copy of the
parser) ran from the pad through three ``buf_16`` of the gate feed, the
clock gate and four levels of its tree. The pad's core-side output drove
the three first ``buf_16`` of the tree over about 1 mm of wire (247 fF):
the pad took 0.34 ns and the buffers saw 0.5 to 0.7 ns of slew, which made
the first feed buffer take 0.30 ns. With a ``buf_16`` placed on the core's
edge beside the pad's pin and the pad's loads moved to it, timed on
placement estimates of the same database, the latest register moved from
2.838 to 2.680 ns (design review, row C9).

Trials
------

Four trials ran the tree stage and global route on this run's placed
database at four threads (``scripts/tree_trial.sh``). The figures are the
clock tree report on the global-route estimate at slow, ``scripts/tree_cells.tcl``
on the tree stage's database and ``scripts/hold_cells.tcl`` on the
global-route database. The flow's own power estimate at the tree stage
(``Clock`` group) was 18.4 to 18.6 mW in all four.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - r27 (r26's flow)
     - t24: shared SRAM ties
     - t25: t24 and root buffer
     - t26: t25 and pixel capture branch
   * - ``core_clk`` insertion (ns)
     - 2.927
     - 2.956
     - 2.846
     - 2.773
   * - ``core_clk`` skew, lane skews (ns)
     - 0.216; 0.13 to 0.19
     - 0.193; 0.12 to 0.15
     - 0.205; 0.13 to 0.19
     - 0.204; 0.13 to 0.16
   * - ``pix_clk``, ``head_clk`` skew (ns)
     - 0.135, 0.079
     - 0.132, 0.080
     - 0.133, 0.079
     - 0.139 without the capture registers, 0.082
   * - pixel capture registers at slow / fast (ns)
     - balanced
     - balanced
     - 4.49 to 4.53 / 1.93 to 1.94
     - 3.76 to 3.77 / 1.59 to 1.60 (tree 4.47 to 4.61 / 1.92 to 1.98)
   * - tie cells
     - 2,119
     - 332 (1,776 removed)
     - 332
     - 332
   * - clock tree cells, tree stage
     - not counted
     - 2,094, 50,947 um2
     - 2,087, 50,937 um2
     - 2,085, 50,714 um2
   * - delay cells, global route: all (SRAM, pixel, capture outputs, scan, register, other)
     - 1,213 (740, 180, 0, 197, 57, 39)
     - not counted
     - 1,229 (753, 176, 0, 196, 58, 46)
     - 1,226 (741, 139, 46, 197, 58, 45)
   * - standard-cell area, tree stage (um2)
     - not counted
     - 654,817
     - 654,922
     - 654,781

Trial t27 was t26 with the paths out of the capture registers repaired in
shift mode to the pixel inputs' 0.3 ns margin: 1,266 delay cells (87 on the
capture outputs), 655,548 um2, and 2.972 ns insertion. The capture branch
was not taken (design review, row C10; specification, Clock trees): it
moves the pixel inputs' hold onto the paths out of the capture registers
and saves no delay cell. The root buffer and the shared ties went into
commit 95e73d4 and run r28.
