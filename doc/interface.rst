Woodchuck interface
===================

Woodchuck sits between the image controller and the printhead driver of a
photo inkjet printer. The image controller sends a stream of 32-bit words on
the pixel port: packets that configure the chip, load its overlap tables and
carry the image rows. The chip halftones each of four ink planes by
model-based error diffusion and sends one 2-bit drop code per ink and pixel
to the head driver on the drop port. This document gives everything that is
seen at the pins, fully enough to build a testbench from. The arithmetic of
the halftoning is given in the Woodchuck specification, section Halftoning.

Ports
-----

Every port is a pad on the ring. Pad sides are given in the Woodchuck
specification, section Pad ring.

.. list-table::
   :header-rows: 1
   :widths: 16 6 12 66

   * - port
     - dir
     - clock
     - function
   * - ``pix_clk``
     - in
     - (clock)
     - Pixel clock forwarded by the image controller, 100 MHz. It may start
       after ``rst_n`` rises, and the pixel side then stays in reset with
       ``host_pause`` at 1. Once running, it does not stop while ``rst_n`` is
       high.
   * - ``pix_valid``
     - in
     - ``pix_clk``
     - The word on ``pix_d`` is valid at this rising edge.
   * - ``pix_d[31:0]``
     - in
     - ``pix_clk``
     - Packet word. In test mode, ``pix_d[3:0]`` are the four scan inputs.
   * - ``host_pause``
     - out
     - ``pix_clk``
     - Asks the image controller to stop sending (see Flow control on the
       pixel port). High during reset.
   * - ``host_error``
     - out
     - ``pix_clk``
     - Sticky error flag (see Errors). Low after reset.
   * - ``core_clk``
     - in
     - (clock)
     - Core clock, 115 MHz (8.695 ns). In test mode it clocks every register.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low, asynchronous assertion. Each clock domain
       leaves reset on its own clock two edges after ``rst_n`` rises.
   * - ``head_clk``
     - in
     - (clock)
     - Head driver clock, 100 MHz, high for 4.8 to 5.2 ns of each period
       (48% to 52%), asynchronous to the other clocks.
   * - ``head_ready``
     - in
     - async
     - Head driver can take words. A slow level, synchronized on ``head_clk``.
   * - ``drop_clk``
     - out
     - ``head_clk``
     - Forwarded clock, ``head_clk`` inverted. The head driver samples
       ``drop_d`` and ``drop_valid`` on its rising edge.
   * - ``drop_valid``
     - out
     - ``drop_clk``
     - ``drop_d`` carries a word.
   * - ``drop_d[15:0]``
     - out
     - ``drop_clk``
     - Drop codes of two pixels. In test mode, ``drop_d[3:0]`` are the four
       scan outputs.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, used only when ``test_mode`` is 1.
   * - ``test_mode``
     - in
     - static
     - 0 in normal operation. 1 puts every register on ``core_clk``, bypasses
       the reset synchronizers and turns the scan ports on.

The three clocks are asynchronous to each other. ``rst_n``, ``head_ready``,
``scan_en`` and ``test_mode`` have no timing relation to any clock, and
``scan_en`` and ``test_mode`` change only while the clocks are stopped or the
chip is in reset.

Pixel port
----------

A word is taken at each rising edge of ``pix_clk`` at which ``pix_valid`` is
1. The word is captured, and one edge later written into a 32-word pixel FIFO
that carries it into the core clock domain. Data and valid change between
1.0 ns and 4.0 ns after the rising edge that launched them.

Flow control on the pixel port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``host_pause`` is 1 while any of these holds:

* the pixel side is in reset;
* the core side is in reset, as seen through a two-stage synchronizer in the
  pixel domain (the core-ready level);
* the pixel FIFO holds 16 words or more, as seen by the pixel side;
* the pixel side is in the overflow state (see Errors).

From the first rising edge of ``pix_clk`` at which ``host_pause`` is 1 at the
pin, the image controller may send at most 12 more words, the word taken at
that edge included. With this limit the FIFO never overflows: the count of
16 is reached with at most two more words already captured, and 16 entries
remain free. A word offered while the pixel side is in reset is not taken. A
word offered while the core-ready level is 0 is discarded without an error.
After reset the image controller waits for ``host_pause`` to fall before its
first word.

Overflow
~~~~~~~~

A word that arrives while the pixel FIFO is full is lost, and a lost word
breaks the packet framing. The pixel side therefore enters the overflow state
on such a word: ``host_pause`` and ``host_error`` stay at 1, every later word
is discarded, and only ``rst_n`` ends the state. The image controller must
then reload the tables and registers.

Packets
-------

Every packet starts with a header word whose bits 31:28 give its type.
Fields not listed are written as 0 and ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 44 30

   * - type
     - packet
     - header fields
     - payload
   * - 0x0
     - no operation
     - none
     - none
   * - 0x1
     - register write
     - 23:16 address, 15:0 value
     - none
   * - 0x2
     - table load
     - 27:24 lane mask (bit *n* loads lane *n*), 23:16 start index,
       8:0 entry count (1 to 256)
     - two words per entry, bits 31:0 of the entry first
   * - 0x3
     - page start
     - none
     - none
   * - 0x4
     - row
     - 16 direction (0: increasing x, 1: decreasing x), 11:0 length in pixels
     - one pixel word per pixel, in travel order
   * - 0x5
     - page end
     - none
     - none

A pixel word holds the four ink planes of one pixel: plane *n* in bits
8\ *n*\ +7 to 8\ *n*. Lane *n* halftones plane *n*. A value of 0 asks for no
ink and 255 for full coverage.

Table entries are written at consecutive indices from the start index,
wrapping from 255 to 0, so a count above 256 overwrites its first entries. A
table load takes effect in every lane that its mask names, and lanes beyond
the chip's lane count ignore their bit. An accepted load of at least one entry
marks the lanes that it names as loaded.

Rows of one page alternate freely in direction. The host normally sends
serpentine order, in which row *r* travels in increasing x when *r* is even.
The length of every row must equal the WIDTH register.

Registers
---------

Registers are written by register-write packets and cannot be read. Their
reset values apply after ``rst_n``.

The chip exists in two revisions that share this interface. The frozen chip
is the one first signed off. The error-bound revision is the same chip built
with the error-bound change, and it adds the ERROR_BOUND register at 0x10.
The frozen chip ignores writes to 0x10. Everything else in this document
applies to both revisions.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x00
     - ERROR_CLEAR
     - none
     - none
     - A write of any value clears the core's error flag.
   * - 0x01
     - PAGE_ABORT
     - none
     - none
     - A write of any value closes the open page. Without an open page it
       does nothing.
   * - 0x02
     - MEDIA
     - 1:0
     - 0
     - Media select, the top two bits of the overlap-table index. Bits 15:2
       of the value are ignored.
   * - 0x03
     - WIDTH
     - 11:0
     - 2560
     - Line width in pixels, 1 to 2560. Bits 15:12 of the value are
       ignored.
   * - 0x10
     - ERROR_BOUND
     - 8:0
     - 511
     - Error-bound revision only. Bound *B* on every error that a lane
       stores in its error line (see the Woodchuck specification, section
       Error bound). A value of 511 or more sets *B* to 511, so 512 and
       0xFFFF mean no bound. Below 511, *B* is the value.
   * - 0x11 to 0x1F
     - reserved
     -
     -
     - Kept for per-lane settings. Writes are ignored.
   * - others
     - reserved
     -
     -
     - Writes are ignored.

Order of operations
~~~~~~~~~~~~~~~~~~~

Packets act in stream order, and the drop codes are exactly those of a
machine that finishes each packet before it starts the next. To give that
result, the core holds every register write, every table load and every row
header until the lanes are empty, so that no pixel of an earlier row is still
in flight when a register changes or a new row starts. This wait is also the
gap at the start of every row, during which the previous row's last error and
decision words are written back.

Cases in which two requests meet on one resource:

* Error-line and decision-line reads and writes of one word in one row always
  read the word before it is rewritten. The order is fixed by the pipeline and
  is not visible outside.
* A table load inside a page is refused (see Errors), so it never meets page
  traffic. Between pages it waits for empty lanes.
* An error set and an ERROR_CLEAR never act in one cycle, because both come
  from packets and the core takes one word a cycle. The clear does not clear
  the pixel side's overflow state.
* A PAGE_ABORT waits for empty lanes like every register write, so every
  pixel issued before it leaves on the drop port, and the flow-control
  credits are not touched. It closes the page. A row that follows it is
  outside a page.
* MEDIA and WIDTH are written only between pages.
* ERROR_BOUND can be written inside a page or between pages, and a write
  inside a page does not set the error flag. Its wait for empty lanes
  includes the write-back of each lane's last error-line word of the row
  from the hold register. The row before the write is therefore stored
  entirely with the old bound, and the new bound applies from the first word
  that the next row stores. A bound changes only between rows, never inside
  one. Because the first row of a page reads no error from above, a bound
  written before a page start first shows in the page's second row.
* PAGE_ABORT and page start leave ERROR_BOUND unchanged. Only a write or
  ``rst_n`` changes it, and ``rst_n`` returns it to 511.

Errors
------

``host_error`` is the OR of the core's error flag, synchronized into the pixel
domain, and the pixel side's overflow state, registered on ``pix_clk``. The
core's error flag is set by any of the cases below and cleared only by an
ERROR_CLEAR write or by reset.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - case
     - outcome besides the error flag
   * - table load while a page is open
     - payload skipped by its count
   * - table load with a count of 0
     - no payload is read
   * - MEDIA or WIDTH write while a page is open
     - write ignored
   * - WIDTH write whose bits 11:0 are 0 or above 2560
     - write ignored
   * - page start while a page is open
     - ignored, the page stays open
   * - page start before every lane has had a table load since reset
     - page not opened
   * - row outside a page
     - payload skipped by its length
   * - row whose length differs from WIDTH
     - payload skipped by its length, the row does not count
   * - page end outside a page
     - ignored
   * - header of type 0x6 to 0xF
     - ignored, one word long

A skipped payload is read and dropped word by word, so the framing is kept.

An error surely reaches ``host_error``, for at least one ``pix_clk`` cycle,
when at least one other word (a no-operation header will do) lies between the
last word of the packet that sets it and the ERROR_CLEAR. The core flag is
then set for at least two core cycles (17.4 ns), longer than a ``pix_clk``
period, so the synchronizer on ``pix_clk`` cannot miss it. Idle ``pix_clk``
edges between the two packets do not count, because both packets can wait in
the pixel FIFO and be read in consecutive core cycles. An ERROR_CLEAR in the
very next word can hide the error.

Drop port
---------

Each drop word holds the codes of two pixels of one row, in travel order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - 1:0, 3:2, 5:4, 7:6
     - first pixel, inks 0 to 3
   * - 9:8, 11:10, 13:12, 15:14
     - second pixel, inks 0 to 3

Codes are 0 (no drop), 1 (small), 2 (medium) and 3 (large). A row with an odd
length ends with a word whose second pixel is all 0, so every row ends on a
word boundary. Words leave in the order of their rows and pixels. Rows carry
no marker on this port: the head driver counts WIDTH pixels per row.

The head side takes a word from the 16-word drop FIFO at a rising edge of
``head_clk`` when the synchronized ``head_ready`` is 1 and the FIFO is not
empty. The word appears on ``drop_d`` with ``drop_valid`` at 1 for that cycle.
``drop_d`` keeps its last word while ``drop_valid`` is 0. Both change on the
falling edge of ``drop_clk`` and are sampled on its rising edge.

``head_ready`` passes a two-stage synchronizer. From the first rising edge of
``head_clk`` at which ``head_ready`` is 0 at the pin, at most three more words
are sent. Words resume within three edges after it returns to 1.

When the drop FIFO has no room, the core stops issuing pixels, and the pixel
FIFO then fills and raises ``host_pause``. No drop code is ever lost.

Resets
------

``rst_n`` resets all three domains at once. Each domain then leaves reset on
its own clock. A domain whose clock is stopped when ``rst_n`` rises stays in
reset until its clock runs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - event
     - pixel port
     - core
     - drop port
   * - ``rst_n`` low
     - ``host_pause`` 1, ``host_error`` 0, no word taken
     - registers to reset values, page closed, tables marked not loaded
       (their contents are kept but must be reloaded)
     - ``drop_valid`` 0, ``drop_d`` 0
   * - pixel domain held in reset (``pix_clk`` stopped)
     - ``host_pause`` 1, no word taken
     - idle, pixel FIFO empty
     - nothing sent
   * - core domain held in reset (``core_clk`` stopped)
     - ``host_pause`` 1, words discarded without error
     - held in reset
     - nothing sent
   * - head domain held in reset (``head_clk`` stopped)
     - normal until the FIFOs fill, then ``host_pause`` 1
     - issues until credits run out, then waits
     - ``drop_valid`` 0
   * - PAGE_ABORT written
     - normal
     - waits for empty lanes, then closes the page
     - every code issued before it is sent

First access after a reset ends:

* Pixel port: ``host_pause`` falls at the third ``pix_clk`` edge after both
  the pixel side and the core side have left reset, or at the fourth when the
  core side leaves reset just before a ``pix_clk`` edge. A word offered at an
  earlier edge is discarded without an error. The first word offered at the
  edge after ``host_pause`` is seen at 0 is taken.
* Drop port: the first word can be sent at the third ``head_clk`` edge after
  the head side leaves reset, if ``head_ready`` has been 1 throughout.
* Core: the first packet word is read as a header. A page start before a
  table load sets the error flag, because every lane's table is marked not
  loaded by reset. An ERROR_BOUND write as the first word takes effect like
  any other, so every row of the first page is stored with the new bound.

Test mode
---------

With ``test_mode`` at 1, every register is clocked by ``core_clk``, the reset
synchronizers pass ``rst_n`` straight through, and the clock gates are held
open while ``scan_en`` is 1. Four scan chains of about equal length run from
``pix_d[3:0]`` to ``drop_d[3:0]``, shifting while ``scan_en`` is 1 at up to
25 MHz. A capture cycle has ``scan_en`` at 0, with the same 40 ns clock.
``rst_n`` is held at 1 during shift and capture, and ``pix_valid`` is not
used. The other outputs are undefined in test mode.
