Woodchuck specification
=======================

Woodchuck is a four-ink model-based error-diffusion halftoning chip in IHP
SG13G2. Pixels arrive in serpentine row order on a 32-bit source-synchronous
port at up to 100 Mpixel/s. Four identical lanes, one per ink plane, each
decide one drop code per 115 MHz core cycle, and the codes leave on a 16-bit
port to the printhead driver. A 4x6 inch borderless print at 600 dpi
(9.4 Mpixel) takes about 94 ms. What is seen at the pins, the packets and the
registers are given in the Woodchuck interface. This document gives the
arithmetic, the structure, the clocking and the floorplan.

Halftoning
----------

Each lane halftones one plane of the image, one row at a time. For a pixel
the lane adds the error diffused to it from the row above and from the pixel
just placed, predicts for each of the four drop sizes how dark the paper will
be once that drop lands among the drops already placed, and picks the drop
whose prediction is closest. The difference between the corrected value and
the prediction is the new error, and it is diffused onward.

Notation
~~~~~~~~

A page is a sequence of rows of ``W`` pixels (WIDTH). Row *r* travels in
direction *s* = +1 (increasing x) or *s* = -1 (decreasing x), as its header
says. For pixel *x* of row *r*:

* *v* is the plane value, 0 to 255;
* "behind" is position *x* - *s* and "ahead" is *x* + *s*;
* ``above[p]`` is the drop code placed at position *p* of row *r* - 1;
* ``E[p]`` is the error carried from row *r* - 1 to position *p* of row *r*;
* positions outside 0 to ``W`` - 1 hold code 0 and carry no error.

In the first row of a page, every ``above[p]`` and ``E[p]`` is 0. All
arithmetic is on signed integers, and ``>>>`` is an arithmetic shift right,
which rounds toward minus infinity.

Overlap table
~~~~~~~~~~~~~

Each lane has a 256-entry table of 64-bit entries, loaded by the host. The
index is formed in travel order, so that a right-to-left row sees its
neighbors the same way as a left-to-right row::

    index = media * 64 + above[x - s] * 16 + above[x] * 4 + above[x + s]

An entry holds four 16-bit fields, field *d* in bits 16\ *d*\ +15 to 16\ *d*,
one for each candidate drop *d* (0 to 3). Field *d* holds two unsigned bytes:

* ``A[d]`` in bits 15:8, the absorptance of the pixel with drop *d*, given
  the three drops above it and no drop behind it;
* ``K[d]`` in bits 7:0, the overlap coefficient between drop *d* and the drop
  behind it.

The term of candidate *d*, given the drop ``L`` placed behind (0 at the first
pixel of a row), is::

    t(L, d) = A[d] + ((K[d] * L) >> 2)

The second part is the re-estimate of the shared area: the new drop darkens
part of the pixel behind it, and the drop behind darkens part of the new
pixel. The pixel behind has already been decided and its error diffused, so
that darkening is charged to the new pixel. ``t`` lies between 0 and 446.

Decision
~~~~~~~~

With ``e_prev`` the error of the pixel behind in the same row (0 at the first
pixel of a row)::

    c    = v + E[x]
    D(d) = c + ((7 * e_prev) >>> 4) - t(L, d)
    d*   = the d with the least |D(d)|, the smallest d on a tie
    e    = D(d*) clamped to -512 .. 511

``d*`` is the drop code of the pixel. With ``E`` held in 10 bits, ``D`` lies between -1182 and 989, so
12 bits hold it.

Diffusion
~~~~~~~~~

The error is spread with the Floyd-Steinberg weights, mirrored on
right-to-left rows so that "ahead" and "behind" follow the travel direction.
The four parts are formed so that they add up to ``e`` exactly::

    e7 = (7 * e) >>> 4        to x + s in this row, as e_prev of the next pixel
    e3 = (3 * e) >>> 4        to x - s in the next row
    e5 = (5 * e) >>> 4        to x in the next row
    e1 = e - e7 - e3 - e5     to x + s in the next row

The error carried to a position of the next row is the sum of its three
parts, from the pixels behind, at and ahead of it. Since ``|e|`` is at most
512, that sum stays within -288 to 288 and fits in 10 bits without
saturation. Parts aimed outside the row are dropped.

Worked example
~~~~~~~~~~~~~~

Take the first row of a page, left to right, and a table whose every entry
has ``A`` = (0, 60, 120, 200) and ``K`` = (0, 8, 16, 32) for *d* = 0 to 3.
Pixel 0 has *v* = 100, ``E`` = 0 and nothing behind, so ``L`` = 0 and
``D`` = (100, 40, -20, -100). The least magnitude is 20, so *d* = 2 and
*e* = -20. Then ``e7`` = -9, ``e3`` = -4, ``e5`` = -7 and ``e1`` = 0. Pixel 1
with *v* = 100 has ``L`` = 2, so ``t`` = (0, 64, 128, 216) and
``D`` = 91 - ``t`` = (91, 27, -37, -125): *d* = 1 and *e* = 27.

Error bound
~~~~~~~~~~~

In highlights a lane places few drops, so a large error can travel down the
page from row to row and leave worm-like chains of drops. The error-bound
revision of the chip (the frozen chip built with the error-bound change)
therefore limits what a lane stores in its error line. The ERROR_BOUND
register of the Woodchuck interface holds a bound *B* from 0 to 511, and each
of the six sums of an error-line word is clamped before the word is stored::

    stored = min(max(sum, -B), B)

*B* = 0 stores all zeros, so the next row gets no error from above. Since
every sum lies within -288 to 288, any *B* of 288 or more stores the sums
unchanged and gives exactly the frozen chip's codes. That includes the reset
value, 511. Only the stored error is bounded. ``e7``, passed to the next
pixel of the same row, is used as it is. All four lanes use the same *B*,
and a row is stored entirely with the bound that is in force when its last
word is written back (see the Woodchuck interface, section Order of
operations). The frozen chip stores the sums as they are and ignores writes
to 0x10.

As an example, take one error-line word and *B* = 16:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - slot
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - sum
     - -288
     - -40
     - -16
     - 0
     - 15
     - 200
   * - stored
     - -16
     - -16
     - -16
     - 0
     - 15
     - 16

With slot *k* in bits 10 *k* + 9 to 10 *k*, bits 59:0 of the word are
0x3200F003F0F62E0 before the clamp and 0x0400F003F0FC3F0 as stored. The
pixel below slot 0 then reads -16 from above instead of -288.

Structure
---------

The chip is one flat level: the pad ring and the core ``wc_core``. The core
holds three clock domains.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - domain
     - work
   * - ``wc_pix_port``
     - pixel
     - input registers, FIFO write side, pause and overflow
   * - ``wc_async_fifo``
     - two
     - Gray-pointer FIFO, 32 x 32 for pixels and 16 x 16 for drop words
   * - ``wc_parser``
     - core
     - packet framing, register file, error flag, table-load and row control
   * - ``wc_distributor``
     - core
     - issue of one pixel to every lane a cycle, credits, row positions
   * - ``wc_lane`` (four)
     - core
     - one ink plane: overlap table, error line, decision line, pixel loop
   * - ``wc_drop_packer``
     - core
     - two pixels of four codes into each 16-bit word, row-end completion
   * - ``wc_head_port``
     - head
     - FIFO read side, ``head_ready`` synchronizer, output registers,
       ``drop_clk``

Issue and credits
~~~~~~~~~~~~~~~~~

The distributor issues a pixel to every lane in the same cycle when the
pixel FIFO holds a pixel word of the current row and a credit is held for its
output word. Lanes never stall. Each lane carries a valid bit down a
fixed-latency pipeline, and the codes of all lanes reach the packer in the
same cycle. A credit stands for one word of the 16-word drop FIFO: it is
taken when the first pixel of a word issues and returned when the head side
reads that word. Free space is the FIFO depth less the words issued and not
yet read, from the head side's read pointer synchronized into the core
domain, so a full FIFO stops issue before any code is lost.

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - P0
     - plane value, position and row flags from the lane's issue register
   * - P1
     - table address from media and the three codes above, error from above
       out of the error-line window
   * - P2
     - table read
   * - P3
     - table data registered at the macro pins, ``c`` = *v* + ``E[x]``
   * - P4
     - for each of the four values of ``L``, the four differences
       ``c - t(L, d)``
   * - P5
     - pixel loop: select by ``L``, add ``(7 * e_prev) >>> 4``, least
       magnitude of four, drop code and ``e``
   * - P6
     - diffusion into the next row's accumulators, six errors packed per
       error-line word and sixteen codes per decision-line word, code to the
       packer

Only P5 is a loop: the next pixel needs this pixel's code and error. It holds
a 4-to-1 select, one add, the least-magnitude choice and the error out, and
everything that depends only on the row above, the pixel and the table is
computed before it. The loop registers update only on a valid pixel, so a
bubble between two pixels of a row changes nothing.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 34 16 42

   * - name
     - macro
     - size (um)
     - use
   * - E
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - error line: six 10-bit errors per word, 3,072 positions
   * - T
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - overlap table
   * - D
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - decision line: sixteen 2-bit codes per word, 4,096 positions

Position *p* lies in E word *p* / 6, slot *p* mod 6 (bits 10 *k* + 9 to
10 *k* for slot *k*), and in D word *p* / 16, slot *p* mod 16 (bits
2 *k* + 1 to 2 *k*). E and D are single-port. Each needs one read and one
write per 6 (E) or 16 (D) pixels, at the same word in the same row. Reads are
made ahead of the pixel that needs them and writes follow behind it, and a
one-entry hold register separates a read and a write that fall in the same
cycle. The positions of a word that lie beyond ``W`` - 1 are written with
arbitrary values and never read. The first row of a page ignores what E and D
return.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - period
     - source and reach
   * - ``core_clk``
     - 8.695 ns
     - south pad, every lane and the shared logic; 40 ns in scan shift
   * - ``pix_clk``
     - 10 ns
     - north-west pad, a small tree at the north-west corner
   * - ``head_clk``
     - 10 ns
     - south pad, west of the keep-out, east through the channel above it
   * - ``drop_clk``
     - 10 ns
     - generated on the ``drop_clk`` port, ``head_clk`` inverted

The three input clocks meet only at the two FIFOs, the core-ready,
error-flag and ``head_ready`` synchronizers and the reset synchronizers. In
test mode a clock mux at the root of the pixel and head trees selects
``core_clk``. The SRAM clock pins are clocked about 0.5 ns ahead of the lane
registers, which helps both the long E read and the large SRAM input hold
(see Clock trees).

Clock trees
-----------

Every register clock pin is reached through buffers from its clock's root:
the ``core_clk`` pad's input net, the output of the pixel tree's test mux,
and the output of the head tree's test mux. The trees are built in three
steps at the clock tree stage and padded once more on the global routes.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - clock
     - sinks
     - branches
   * - ``core_clk``
     - 4,680 registers, 12 SRAMs
     - 539 free registers, 40 clock gates: per lane ``datapath`` (419),
       ``line`` (222), ``diffuse`` (138 or 139), ``read`` (92) and
       ``loop`` (28), four table copies in the parser (72 each) and sixteen
       drop FIFO words (16 each)
   * - ``pix_clk``
     - 1,095 registers
     - 71 free registers, 32 pixel FIFO words (32 each)
   * - ``head_clk``
     - 40 registers
     - free, and the ``drop_clk`` delay cells and inverter

Before anything else the tree stage gives ``core_clk`` a root buffer: a
``sg13g2_buf_16`` on the core's edge beside the pad's core-side pin takes
over all of the pad's loads. Without it the pad drove the tree's first
buffers over about 1 mm of wire (247 fF on the global routes of run r27), took
0.34 ns and left 0.5 to 0.7 ns of slew at those buffers, which slowed each of
them; with it the latest register came 0.16 ns earlier on run r27's global
routes timed on placement estimates, and the insertion delay on the global
routes was 2.846 ns against 2.956 ns without it (trials t25 and t24, run
r27).

The tree stage also shares the tie cells of the SRAMs' constant pins (byte
masks and BIST inputs, 2,090 of the 2,119 ties that the flow's tie repair
gives, one to a pin): pins of one macro and one constant, in order along its
pin edge, up to eight to a tie and within 50 um of the group's first pin,
keep the group's first tie, and the rest are removed (2,108 to 332 ties,
about 12,900 um2, trial t24). This is done on the placed database, so that no
register moves; shared at the floorplan, the same ties gave another placement,
on which the clock tree came out 0.1 to 1 ns slower (run r25).

First, the tree builder clusters the registers of each branch into leaves of
at most eight sinks within 60 um, the kit's fanout limit, each driven by a
``sg13g2_buf_4``. Above the leaves it builds an H-tree with ``sg13g2_buf_8``
at each branching point and a ``sg13g2_buf_16`` at the root of each branch,
with a buffer at least every 200 um of wire. No dummy loads are used, since
the branches are balanced by the padding below. At 8 fF, a ``buf_8`` input
is half that of the ``buf_16`` that the tree builder picks when given no
list, and a ``buf_4`` input is 3.7 fF.

Second, the clock gates are fed again. The tree builder drives them from a
tree of their own that spans the whole core with leaves that serve gates
800 um apart, which puts a gate's clock pin 1.6 to 1.9 ns after the edge and
its registers up to a nanosecond behind the free registers. Instead, gates
within 200 um of each other share a ``buf_8`` feed at their centre, at most
eight to a feed, the feeds hang on a tree of ``buf_16`` hubs, and its top
hub on the root through a trunk with a ``buf_16`` every 600 um. The hub tree
is built top down: feeds that lie within 800 um (width plus height of their
box), at most eight, share a hub at their centre; a wider set is cut into
four at the medians of its widest sides, and a hub at the centre of the
four parts drives their trees. Each SRAM
gets a ``buf_4`` of its own beside its clock pin, fed the same way as a
gate. The gate tree that the tree builder made is then removed.

Third, the latest registers set the clock's insertion delay, so every stage
on their clock paths (those within 0.15 ns of the latest) that takes more
than 0.2 ns gets the next buffer size up, in up to three rounds. Then every
branch whose registers all arrive more than 60 ps before the clock's latest
register is padded with ``sg13g2_buf_2``, at its highest point
(a buffer's input, a gate's clock pin, or a lone register's clock pin on an
upper net), one buffer a round with a new estimate after each, until no such
branch is left. A round that sizes up stages and makes the latest
register later, since a larger input loads its driver more, is undone.
Each SRAM clock is padded the same way until it arrives 0.7 ns before the
clock's latest register. This lead leaves time for the 6.5 ns E read and
covers most of the SRAM input hold of up to 1.05 ns at slow and 0.36 to
0.41 ns at fast, while the SRAM outputs' hold at the registers they feed
still holds at fast, since an SRAM's clock-to-output (0.3 to 0.85 ns there)
exceeds the lead there, which is smaller than at slow. A lead of 0.5 ns
left 812 delay cells on the SRAM inputs on the global routes of trial t18;
0.8 ns left 671 in trial t21 (with the tree stage's padding taken out on
global routes), while the SRAM inputs' setup slack at slow
was 2.47 ns or more in run r24.

Global routing moves arrivals by up to 0.6 ns from the placement estimate
that the tree stage balances on, mostly on long upper nets that take detours
(run r22, trial t12: ``core_clk`` registers 2.51 to 2.73 ns on the placement
estimate and 2.59 to 3.21 ns on the global routes, at slow). The third step
is therefore run again after global routing, on its parasitics, with an
incremental route after each round. It starts from the bare tree: the tree
stage's ``buf_2`` are taken out first. Padded on top of them, a branch that
the tree stage had padded and that global routing slowed set the target,
and the rest were padded up to it (design review, row C8; in run r24 every
``core_clk`` register was behind at least two balance buffers and the
insertion delay was 3.26 ns). A ``buf_2`` loads its driver less than the
pin that it pads (about 3 fF against 17 fF for a ``buf_16``), so padding
speeds up the branches that it leaves alone: in trial t21 the unpadded
registers fell from the 2.985 ns target to 2.81 ns while the padded ones
reached it. The padding on global routes is therefore done twice: the
second pass starts from the bare tree again and pads to a target lowered by
that gain less the 60 ps step, and by at most 0.10 ns, since the gain is
estimated with the balance buffers' delay taken off but their lighter loads
kept, which overstates it (taken whole, 0.36 ns in trial fp3, it left lane
3's unpadded registers 0.35 ns after the padded ones). On run r24's
placement this gave 2.927 ns on the global routes (trials t22 and t23); on
another placement the report on the global routes and the flow's own
estimate parted by up to 0.7 ns (trial fp4), which is open (run r25).

The 33 pixel capture registers stay on the balanced ``pix_clk`` tree. An
early branch of their own (a ``buf_8`` on the test mux's output and five
``buf_4`` leaves, trials t26 and t27 of run r27) clocked them 0.75 ns earlier
at slow and 0.33 ns at fast, and the delay cells on the pixel inputs fell from
176 to 139. Their hold moved with them to the paths from them into the pixel
FIFO and along the scan chains: 46 delay cells there in trial t26, and 87 once
those paths took the pixel inputs' 0.3 ns shift hold margin (trial t27), which
they need for the same reason (the full ``pix_clk`` tree that captures them
drifts from the estimate to the routed wires). The delay cells of the whole
chip went from 1,229 to 1,226 and 1,266. The earliest branch that the plan
allows is therefore the balanced one.

The repair on the routed database (flow/scripts/repair_clock.tcl)
splits a leaf net whose slew is over 140 ps at typical. Where a buffer drives
it and its input net has room under the fanout limit, the buffer is cloned
beside the far half of its sinks, so that both halves keep about the leaf's
arrival; otherwise a ``buf_16`` goes in series.

The tree stage of trial t12 has 463 leaf ``buf_4``, 495 ``buf_8`` and 580
``buf_16`` from the tree builder and 537 ``buf_2`` for padding, 50,600 um2 in
all against 88,800 um2 for the tree builder's own choice (trial t0), with no
dummy loads against 308. Its clock nets have 277 mm of half-perimeter wire,
about 42 pF at 0.152 fF/um. With 17.1 pF of register clock pins and 17.4 pF
of buffer inputs, the switched capacitance is about 77 pF, or 12 mW at
1.2 V and 115 MHz, where the tree builder's own choice has 32 pF in the
inputs of its 1,901 buf_16 alone. The flow's power estimate puts the clock group at
18.2 mW against 31.6 mW.

The report of ``make clock-report`` fails the database above these limits,
taken at the slow corner on sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - figure
     - limit
     - over
   * - ``core_clk`` skew within a lane
     - 0.30 ns
     - the lane's registers
   * - ``core_clk`` skew
     - 0.50 ns
     - every register on ``core_clk``
   * - ``core_clk`` insertion delay
     - 3.0 ns
     - from the edge at the port
   * - ``pix_clk`` and ``head_clk`` skew
     - 0.30 ns
     - the clock's registers
   * - SRAM lead against the lane's earliest register
     - at least 0.05 ns
     - every SRAM
   * - SRAM lead against the lane's latest register
     - at most 1.0 ns
     - every SRAM

The lead window follows from the planned 0.7 ns less a lane's skew of up
to 0.3 ns at the early end, with 0.35 ns to spare, and at the late end from
the planned lead plus a lane's skew over its SRAMs' latest register and the
0.1 ns by which the flow's two-corner session put the SRAM clocks later than
the clock tree report did in trial t21, with about 0.1 ns to spare.

Pad ring
--------

The package has 80 pads, 20 per side: 60 signal pads and 20 supply pads in
core (VDD, VSS) and I/O (IOVDD, IOVSS) pairs.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - side
     - signals
     - supplies
   * - north
     - ``pix_clk`` at the north-west corner, ``pix_valid``, ``pix_d[31:16]``
     - one core pair
   * - west
     - ``pix_d[15:0]``, bit 15 nearest the north-west corner
     - one core pair, one I/O pair
   * - east
     - ``drop_d[15:0]``, ``drop_valid``, ``drop_clk`` in the middle, all above
       the keep-out
     - one I/O pair in the two lowest slots
   * - south
     - ``host_pause``, ``host_error`` to the west, ``core_clk`` in the middle,
       ``rst_n``, ``scan_en``, ``test_mode``, ``head_clk``, ``head_ready`` to
       the east
     - three core pairs and three I/O pairs, facing the keep-out among others

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

Floorplan
---------

The core is square, at 53% starting utilization, and the first synthesis
sets its size. That synthesis, with every flop replaced by its scan twin, has
0.572 mm2 of cells, and the twelve macros cover 1.171 mm2, so 53% asks for
3.289 mm2. The core side is a multiple of 30.24 um, the least common multiple
of the 0.48 um site and the 3.78 um row, and the nearest such side is
1,814.40 um (480 rows of 3,780 sites), which gives 53.0%. The seal-ring
offset, the bond pad and the pad cell take 70 + 70 + 180 um on each side, and
the core ring takes another 42.9 um, so the die is 2,540 um square. Its pad
row of 1,900 um holds 20 pads in slots of 95 um, so every pad has an I/O
filler beside it.

Each lane takes a horizontal band of the core, and the four bands are stacked
from north to south. In a band, E sits to the west and T to the east in one
row, with a vertical channel of about 50 um between them at the core's middle
for the clock trunk and for signals between bands. That row spans about
1,620 um. D sits on the opposite edge of the band near the T address pins,
facing the same logic strip, so that every macro of the lane faces the strip
that holds the lane's logic. Bands alternate so that macros meet back to back,
with at least 5 um between the backs of every pair, because each SRAM has
Metal2 shapes 0.025 um from its back edge and Metal4 supply columns up to it.

The south-east corner of the core, 250 x 250 um, is kept for a temperature
sensor and process monitor added at assembly: no cells, no rows, no Metal1 to
Metal4 and no fill. T3 would reach into it with four equal strips, so lane 3's
strip is about 171 um tall, which puts the E3 and T3 pin edge near y 290 um
and leaves a 40 um channel above the keep-out for T3's eastern pins and for
``head_clk``. Lanes 0 to 2 get strips of about 105 um. D3 is shifted west to
clear the keep-out.

A channel of about 120 um along the west edge holds the pixel capture
registers beside their pads. The channel along the north edge, above lane
0's E and T, is a dead end for routing, since Metal1 to Metal4 cannot cross
the SRAMs, so a placement blockage keeps it empty over their width; the
placer had put over a thousand of lane 0's cells there, whose nets to the
rest of the lane ran around the ends of the row. The pixel FIFO, the parser
and the distributor are placed by the tools between the bands. The east
edge keeps about 60 um for the output registers beside their pads. Rows stop
3 um short of the SRAMs' upper and lower edges and 2 um short of their sides,
which keeps the cells' N-wells 1.8 um from the wells that the SRAMs draw at
their edges.

The E and T columns start at core x 120 and 969.6 um, which leaves a channel
of 65.1 um between them, and D is aligned on T's address pins at x 1,153.4 um
(1,142.4 um for D3, 5.4 um clear of the keep-out). From south to north the
stack is:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - height (um)
     - top at core y (um)
   * - D3
     - 118.78
     - 118.78
   * - lane 3 strip (E3/T3 pin edge 43 um above the keep-out)
     - 174.28
     - 293.06
   * - E3 and T3
     - 191.34
     - 484.40
   * - gap
     - 7.18
     - 491.58
   * - D2
     - 118.78
     - 610.36
   * - lane 2 strip
     - 106.06
     - 716.42
   * - E2 and T2
     - 191.34
     - 907.76
   * - gap
     - 6.44
     - 914.20
   * - E1 and T1
     - 191.34
     - 1,105.54
   * - lane 1 strip
     - 106.06
     - 1,211.60
   * - D1
     - 118.78
     - 1,330.38
   * - gap
     - 7.92
     - 1,338.30
   * - D0
     - 118.78
     - 1,457.08
   * - lane 0 strip
     - 106.06
     - 1,563.14
   * - E0 and T0
     - 191.34
     - 1,754.48
   * - north channel
     - 59.92
     - 1,814.40

Strips are 106 um rather than 105 because each pin edge is placed 2 um off a
row boundary.

Power
-----

The core ring is on TopMetal1 and TopMetal2: its west and east edges on
TopMetal1, 15 um wide, 2 um apart and 4.5 um off the core, and its south
and north edges on TopMetal2, 13 um wide, 5 um apart and 5.5 um off the
core, so that no two wide TopMetal2 lines that run side by side stand
closer than the kit's recommended 5.0 um (TM2.bR); the core's last
TopMetal2 strap is 5.8 um from the north edge. TopMetal1 straps run north to
south and join the Metal1 rails by via stacks. TopMetal2 straps run east to
west and join TopMetal1 only, because a TopVia2 stack cannot land on a 0.44 um
rail that runs parallel to it. Over each SRAM, TopMetal1 straps lie on the
macro's Metal4 supply columns and join them by via stacks; the core's
TopMetal1 straps stop 2 um short of each SRAM, clear of the 1.64 um spacing
of TopMetal1 to the SRAM's own straps. No supply strap uses Metal2 to
Metal5. The grid is fed only from the VDD and VSS pads. Static
IR drop stays within 3% of the supply per rail.

Each of the five core supply pairs has straps of its own from the pad to its
ring. The VDD ring is the outer one, so a VDD pad's strap runs on TopMetal2
from the pad's TopMetal2 pin (65 um wide) straight onto the ring. A VSS pad's
strap starts on the pad's TopMetal1 rail, the inner 18 um of the I/O cell,
and crosses the VDD ring: on the north and south sides it stays on TopMetal1
under the VDD ring's TopMetal2 edge and drops onto the VSS ring through
TopVia2 arrays, and on the west side, where both ring edges are TopMetal1,
it runs on TopMetal2 with TopVia2 arrays at both ends. The ring's own
connections to the pad ring's rails are TopMetal2 straps on the west and
east sides only, so without these straps the north and south pads would reach
the core only through the I/O cells' rails. The IR analysis is fed at the
straps, one point per pad, and does not count on the rails between pads.

Corners
-------

Timing is signed off at three corners. The kit gives the SRAMs' fast view
only at -55 C, so the fast corner pairs the standard cells and pads at
1.32 V and -40 C with the SRAMs at 1.32 V and -55 C.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - standard cells
     - SRAMs
     - pads
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.08 V, 3.0 V, 125 C
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - 1.2 V, 3.3 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 1.32 V, 3.6 V, -40 C

The SRAMs' timing at the fast corner, their clock-to-output for hold at the
registers they feed and their own input hold, therefore rests on the kit's
-55 C figures. The kit has no -40 C view to compare them with, and none is
made here.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - path
     - budget at slow (1.08 V, 125 C)
   * - pixel loop P5
     - 8.695 ns less 0.26 uncertainty, about 0.45 clock-to-output, 0.15 setup
       and 5% derate leaves about 7.4 ns of logic and wire
   * - E read to its register
     - 8.695 - 0.26 - 6.59 x 1.05 - 0.15 leaves about 1.4 ns for wire and
       skew, so registers lie within about 150 um of the pins
   * - SRAM inputs
     - hold of up to 1.05 ns at slow is met by the early SRAM clock plus
       delay cells
   * - pixel input
     - data valid 1.0 to 4.0 ns after the ``pix_clk`` edge at the pins
   * - drop output
     - 3.5 ns setup and 1.0 ns hold at the head driver's pins, against
       ``drop_clk`` rising, which comes one ``head_clk`` high time (4.8 to
       5.2 ns) after the data leave. Any pin may carry 1 to 10 pF, over
       which the output pad's delay spreads by 1.67 ns rising and 1.48 ns
       falling at slow (1.09 and 0.95 ns at typical, 0.78 and 0.68 ns at
       fast), so ``drop_clk`` can reach the driver that much earlier than
       the data for setup, and the data that much earlier than ``drop_clk``
       for hold; the SDC widens the budgets by these spreads, per edge and
       corner, at the early derate. With the pads' 5% derates and the
       uncertainty, setup and hold at slow add up to about -0.3 ns (run r31:
       +0.026 and -0.302 ns), so the port meets the driver at typical and
       fast but not at slow. Delay
       cells ahead of the ``drop_clk`` inverter (two ``dlygate4sd3_1`` and
       a ``dlygate4sd1_1``) centre ``drop_clk`` between setup and hold at
       slow.
   * - crossings and asynchronous inputs
     - 8.0 ns maximum delay

Throughput
----------

A lane takes one pixel a cycle at 115 MHz against 100 Mpixel/s at the input,
so 13% of the lane cycles are spare for row headers and the row-start gap.
The gap is 16 core cycles from the last pixel of a row to the first of the
next: eleven for the lanes to drain and write back, one to bring their idle
flags to the distributor, and four for the first prefetch of the new row. A row of ``W`` pixels arrives in ``W`` + 1
input words, so the input port carries ``W`` / (``W`` + 1) of 100 Mpixel/s,
above 99 Mpixel/s from ``W`` = 100 up. The core keeps up when
(``W`` + 15) / 115 MHz is less than (``W`` + 1) / 100 MHz, which holds from
``W`` = 93 up. Narrower rows are limited by the gap, and ``host_pause``
then holds the image controller back.

Test
----

Every register is a scan flop (``sg13g2_sdfrbpq_1``) on one of four chains of
about equal length, from ``pix_d[3:0]`` to ``drop_d[3:0]``. Clock gates are
``sg13g2_slgcp_1``. The scan flops' scan enable and the clock gates' test
enable are one net, ``scan_en`` AND ``test_mode`` from one gate in the core
(``wc_scan_enable``), so ``scan_en`` has no effect while ``test_mode`` is 0
and may then sit at either level. A chain that passes
between clock trees gets a lockup latch, and no chain ends on the first stage
of a synchronizer.

The chip is timed in three modes. ``func`` has ``test_mode`` and ``scan_en`` at
0. ``shift`` has both at 1 and ``core_clk`` at 40 ns. ``capture`` has
``test_mode`` at 1, ``scan_en`` at 0 and the same 40 ns clock. In capture one
pulse of ``core_clk`` clocks both sides of each FIFO and synchronizer through
trees of unequal delay, so the Gray pointers that cross between the trees are
timed for hold there like any path within one clock.
