Integration notes
=================

Woodchuck is delivered as a complete die: pad ring, seal ring and fill
included. These notes give what the package, the board and the assembly of
the analog monitor need. The pins are described in the Woodchuck interface,
and the pads are numbered in the pad list and the bond diagram, which are
generated from the placed database.

Die and pads
------------

The die is 2,540 um square and the core 1,814.4 um square, at
(362.88, 362.88) um from the die's lower-left corner. Each side carries 20
pads of 80 um in 95 um slots, with bond pads of 70 x 70 um outside the pad
cells. Inputs are ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The
16 mA output is the faster of the kit's drivers into the 10 pF board load
(about 4.2 ns against 5.1 ns for the 30 mA cell, rising, at the slow
corner).

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - supply
     - pads
     - use
   * - VDD, VSS
     - 5 pairs
     - core supply, 1.2 V nominal. These pads alone feed the core grid.
   * - IOVDD, IOVSS
     - 5 pairs
     - pad ring supply, 3.3 V nominal

Every side has at least one supply pair. The east side's I/O pair sits in the
two lowest slots, which face the keep-out, and the 18 outputs are above it.

Each core supply pad has its own straps to the core ring: three TopMetal2
straps from a VDD pad's TopMetal2 pin onto the outer ring, and TopMetal1 (north
and south) or TopMetal2 (west) straps from a VSS pad's inner rail onto the
inner ring. The straps are at most 28 um wide, under the kit's 30 um limit for
unslotted top metal. The IR analysis of sign-off feeds each pad at one of its
straps and does not count on the I/O cells' rails between pads, and
``make pad-current`` reports each pad's current against that strap's DC
limit.

Analog keep-out
---------------

The south-east corner of the core, die x 1,927.28 to 2,177.28 um and
y 362.88 to 612.88 um, is kept for the temperature sensor and process
monitor added at assembly. It holds no cells, no rows, no Metal1 to Metal4
and no fill. TopMetal1 and TopMetal2 of the power grid pass over it, so the
monitor can tap VDD and VSS from there. Its signals must be routed on
Metal1 to Metal4 through the 43 um channel above it (core y 250 to 293 um),
which also carries ``head_clk`` and T3's eastern pins, or brought to the east
supply pads' side.

Clocks and reset on the board
-----------------------------

``pix_clk`` may start after ``rst_n`` rises, and the pixel side then stays in
reset with ``host_pause`` at 1. Once running, it does not stop while ``rst_n``
is high, because ``host_pause`` and ``host_error`` are registered on it.
``head_clk`` may stop, and the chip then holds the drop codes and pauses the
image controller. ``core_clk`` may start after ``rst_n`` rises: the pixel port
stays paused until the core has left reset. No clock needs a relation to
another.

Host and head driver
--------------------

The image controller may send at most 12 words after it sees ``host_pause``
at 1, counted from its first rising ``pix_clk`` edge with the flag high, the
word taken at that edge included. The head driver samples ``drop_d`` and
``drop_valid`` on the rising edge of ``drop_clk`` and needs 3.5 ns of setup
and 1.0 ns of hold there. At the typical and fast corners this holds for
any board load from 1 to 10 pF on each of these pins, in any mix, when
``head_clk`` is high for 4.8 to 5.2 ns of its period. At the slow corner
(1.08 V, 125 C) setup holds for any mix (0.03 ns to spare), but hold does
not: with ``drop_clk`` at 10 pF, a data pin at 1 pF and ``head_clk`` high
for 5.2 ns it misses by up to 0.30 ns (run r31). By the kit's tables the
falling output's delay grows by about 0.16 ns per pF at slow, so hold is
met there while ``drop_clk`` carries no more than about 7 pF more than each
data pin. The output pads' Liberty tables start at 1 pF, so lighter loads
are not timed.

Error-bound revision
--------------------

The error-bound revision is the same die, pads, supplies, keep-out, clocks
and port budgets, with one more register: ERROR_BOUND at 0x10 (interface,
register table). Its reset value of 511 leaves the stored errors unbounded,
so a host that never writes it gets exactly the codes of the first revision.
A write waits for empty lanes like every register write and may come inside
or between pages. The four scan chains keep their ports and grow by the 45
new flops (9 in the parser and 9 in each lane), so a test program must take
its chain lengths from the revision's netlist.

Test
----

Scan uses ``test_mode`` = 1 with ``core_clk`` at 40 ns. Four chains run from
``pix_d[3:0]`` to ``drop_d[3:0]``, shifting while ``scan_en`` is 1, and a
capture pulse has ``scan_en`` at 0. ``rst_n`` must be 1 during shift and
capture.

Power budget
------------

The chip is one flat level, so the whole static IR-drop budget of 3% per rail
belongs to the die: the drop is measured from the VDD and VSS pads to every
cell. Package and board drops come on top of it and are not part of this
budget.

Kit notes
---------

Three limits of the kit's views and of the sign-off checks that read them
apply to the whole die:

* The kit's LEF gives no ``ANTENNAGATEAREA`` for the inputs of
  ``sg13g2_IOPadOut16mA`` (``c2p``) or for ``bondpad_70x70``, so sign-off's
  antenna check finds no gate to judge on the 20 nets into the output pads
  or on the 60 nets between the signal pads and their bond pads. Every
  other net is judged.
* The DRC deck reports markers inside the pad cells where a bond pad meets
  its I/O cell (Pad.fR on Metal2 to TopMetal2). Sign-off treats the kit's
  pad cells and SRAMs as black boxes and does not count them: 950 such
  markers in run r09.
* The kit's deck checks the recommended TopMetal2 spacing TM2.bR as a
  separation between TopMetal2 and its own wide part; run flat, an edge of
  a wide line shields itself and the rule marks nothing between two wide
  lines. Sign-off runs the project's form of the rule, without shielding,
  on both GDS files (``signoff/rules/recommended.drc``).
* The kit's SRAM timing has no -40 C view, so the fast corner pairs the
  standard cells and pads at -40 C with the SRAMs at -55 C, as the
  specification's corner table gives.

The routing check of the sign-off command counts the chip's ports, and a
padded chip's ports lie on its bond pads, which the kit draws on TopMetal2.
That item stays open as a fault of the command. The project's floorplan
check stands in: no signal wire above Metal5, and no port pin above Metal5
off its own bond pad.

Rebuilding the databases
------------------------

The chip has two final databases, the frozen chip and the error-bound ECO on
it. Both are rebuilt by make from a checkout, and nothing that make builds is
committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - builds
   * - ``make signoff``
     - both databases from a clean build folder, each with its sign-off and
       the project's own checks
   * - ``make bound-db``
     - the ECO alone (flow variant ``bound``), on the frozen chip's
       ``6_final.odb``
   * - ``make bound-signoff``
     - the ECO's sign-off, in ``build/signoff/woodchuck_eco``
   * - ``make views``
     - the views of both databases (``make views-chip`` and ``make views-eco``
       for one of them)
   * - ``make pads-check``
     - the pad list and bond diagram of each final database, compared with
       the committed ones
   * - ``make reports``
     - the timing and IR excerpts of each sign-off run

The frozen chip is the flow variant ``repair``, and its sign-off output is in
``build/signoff/woodchuck``. Each database has its own folder in
``build/views``, ``build/pads`` and ``build/reports``: ``woodchuck`` for the
frozen chip and ``woodchuck_eco`` for the ECO. A target stops on a missing
input and names the make target that builds it, so the views of the ECO wait
for ``make bound-db`` and ``make bound-signoff``.

Hand-off views
--------------

Each views folder holds the views of its database:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - view
   * - ``woodchuck.gds``
     - GDS with seal ring and fill
   * - ``woodchuck.lef``
     - abstract
   * - ``woodchuck.v``
     - gate-level netlist, with the antenna diodes and bond pads that the
       SPEF connects, and without fill and decap cells
   * - ``woodchuck_slow.lib``, ``_typ``, ``_fast``
     - Liberty timing model of each corner, in the functional mode
   * - ``woodchuck_slow.spef``, ``_typ``, ``_fast``
     - parasitics of each corner
   * - ``woodchuck_func.sdc``, ``_shift``, ``_capture``
     - constraints of each mode

The SPEF files are the ones that sign-off extracted and timed, and the
netlist and timing models are written from the same copy of the database.
Their divider is ``|``, because the flat instance names contain ``/``. The
slow and fast files scale the nominal capacitance by 1.12 and 0.88 in their
``*C_UNIT`` line, which a reader must honour. Each Liberty model is written
in an OpenROAD session that loads only its own corner, because with several
corners loaded the fast model takes the slow clock-to-output delays.

``make pads-check`` writes the pad list and bond diagram of each final
database into ``build/pads`` and stops with a diff if either differs by a
byte from ``doc/pad_list.rst`` or ``doc/bond_diagram.svg``. The ECO must not
move a pad, so both databases must give the committed files.

``make reports`` writes ``build/reports/woodchuck_timing.txt`` and
``woodchuck_ir.txt`` (and the same for ``woodchuck_eco``). The timing file
gives the worst setup and hold path of each mode and corner with its slack,
startpoint and endpoint, read from sign-off's path reports and checked against
its figures. The IR file gives each rail's worst drop and the instance where
it occurs, as sign-off reports it. A missing report, mode, corner or rail, or
a line that cannot be read, stops the target and writes no excerpt.
