r31: make signoff of the repair with the top-down gate feed, and the change rebuilt
===================================================================================

Two parts. First, a clean clone of commit 93cd1c1 ran ``make signoff`` at
the pinned 8 threads with an empty home, from 15:37 for 190 minutes, exit 2.
Before either sign-off ran, the clone was fast-forwarded to commit 39d4895,
which changes ``signoff/pending`` alone (the change's three rows of run r30
that the late clock tree caused were removed, since sign-off fails a row
under which nothing fails); no build input changed. Second, the
error-bound change failed on one capacitance pin, the change's repair was
mended (commit e566ecd), and the change was built again on this run's
frozen database: a copy of the clone with its build (sign-off folders left
out), fast-forwarded to e566ecd, ran ``make bound-db-image``, then
``make bound-signoff``, ``make bound-checks`` and ``make -k views-eco
pads-check-eco reports-eco``. Commit e566ecd changes
``flow/scripts/bound_repair.tcl`` alone against 39d4895, which no part of
the frozen chip reads, so ``make signoff`` of e566ecd builds the same
frozen chip.

What commit 93cd1c1 changed against run r30 (commit 5822193):

* The gate feed's hub tree is built top down: at most eight feeds within
  800 um share a ``buf_16`` hub, a wider set is cut into four at the medians
  of its widest sides (specification, Clock trees; design review, row C11).
* The drop port's output budgets take the pad's delay spread per data edge
  at the early derate (1.58 ns rising and 1.40 ns falling at slow), and the
  ``drop_clk`` delay chain is two ``dlygate4sd3_1`` and one
  ``dlygate4sd1_1``, which centres the port at slow.

The placement differs from run r30's (MD5 33d4fa58… against 552c3b19…),
since the constraints changed.

Frozen chip
-----------

``SIGNOFF OPEN woodchuck (not signed off): 26 passed; open: routing, slack``.
DRC (2,844 s), LVS (2,281 s), equivalence, rtl, crossings (11 of 11),
bench (17 of 17), gatesim (24 of 24), electrical (28 of 28), clocks,
sdc and every other check passed; the two open items are listed::

    woodchuck: cell_area_um2=6.6436e+05 power_mw=84.303 setup_slack_ns=0.026422 hold_slack_ns=-0.302303

    open output_hold/func/slow_1p08V_125C: -0.3023 ns (at least 0), u_core.u_head_port.drop_d[8]_reg/Q to drop_d[8]; 13 of 17 endpoints miss
    open top_layer: 60 nets above Metal5 (the ports on the bond pads, the routing tool: row, tried again with sign-off 1.6d)

The worst setup at slow is the drop port (+0.026 ns, ``drop_d[1]``); the
worst register path at slow has +0.535 ns. Hold elsewhere is at least
+0.052 ns (fast, functional, shift and capture). The repair stage's own
extraction had read +0.03 ns setup and -0.30 ns hold on the drop port at
slow, typical +0.36 / +1.00 ns and fast +0.55 / +1.76 ns; sign-off gives
+0.363 / +1.002 ns at typical and +0.546 / +1.765 ns at fast.

Every own check passed: scan shift (3,066 shifts, 4 chains), four-state,
current density (worst 0.210 of the limit), pad current (0.0969), utilization,
floorplan, and ``make clock-report``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (slow corner, sign-off SPEF)
     - run r29 (Release 1.1)
     - run r30
     - run r31
   * - ``core_clk`` insertion (limit 3.0 ns)
     - 2.887 ns
     - 4.079 ns
     - 2.894 ns
   * - ``core_clk`` skew over all registers (limit 0.5 ns)
     - 0.23 ns
     - 0.938 ns
     - 0.230 ns
   * - ``core_clk`` skew within a lane (limit 0.3 ns)
     - 0.14 to 0.19 ns
     - up to 0.313 ns
     - 0.189 to 0.230 ns
   * - ``pix_clk``, ``head_clk`` skew (limit 0.3 ns)
     - 0.137, 0.101 ns
     -
     - 0.151, 0.221 ns
   * - clock tree buffers
     - 2,096
     -
     - 2,183 (509 ``buf_16``, 727 ``buf_8``, 350 ``buf_4``, 596 ``buf_2``,
       one ``inv_4``), 50,734 um2
   * - delay and hold cells (``scripts/hold_cells.tcl``)
     - 1,235
     - 2,094
     - 1,060 (549 on SRAM inputs, 177 on pixel inputs, 183 on scan inputs)
   * - standard-cell area (goal at most 690,000 um2)
     - 666,760 um2
     - 680,950 um2
     - 664,361 um2
   * - power at typical (goal at most 86.0 mW)
     - 84.76 mW
     - 84.97 mW
     - 84.30 mW

On the global routes the latest register came at 3.193 ns before padding
(3.653 ns in run r30, 2.966 ns on run r29's placement), and at 2.906 ns in
the second padding pass (2.851 ns on run r29's placement).

Drop port
---------

At slow the port has no window with the kit's 16 mA pads over 1 to 10 pF
and a ``head_clk`` of 48% to 52%: centred, setup is +0.026 ns and hold
-0.302 ns (-0.28 ns in all, against -0.80 ns in run r30, whose budgets took
the rise spread for both edges and left out the early derate). It stays in
``signoff/pending``. Run r30's record says that the 30 mA pad spreads less;
the kit's slow Liberty gives it 3.07 ns at 1 pF and 5.07 ns at 10 pF rising
(2.0 ns of spread, against 1.67 ns for the 16 mA pad), so it would not help.

Error-bound change, first build
-------------------------------

``SIGNOFF FAIL woodchuck_eco (not signed off): 26 passed; failed:
electrical; open: routing, slack``::

    fail capacitance/{func,shift,capture}/slow_1p08V_125C: 1 pins over; worst u_core.u_parser.low_word[7]_reg/Q 302.4 fF (at most 300)

The register is frozen, and none of its loads is the change's: the
change's routing detoured its net beside the new ERROR_BOUND register. The
repair's own report listed it at -0.00 from the first round on, but the
repair buffered only macro pins. Area 687,231 um2 and power 84.91 mW (both
goals met), setup +0.029 ns (the drop port), own checks all passed,
``core_clk`` insertion within the plan.

Error-bound change, rebuilt
---------------------------

With the repair's load buffer (commit e566ecd) the second round buffered
the register's output (``bound_load_2_0``), and the rounds then ran to a
different result from the first build. ``SIGNOFF OPEN woodchuck_eco (not
signed off): 27 passed; open: routing, slack``. DRC (2,775 s), LVS
(2,244 s), electrical (28 of 28), frozen (5 of 5: no port, pin, outline or
placement change), goals (7 of 7), equivalence, rtl, crossings, bench and
gatesim passed::

    woodchuck_eco: cell_area_um2=6.8723e+05 power_mw=84.915 setup_slack_ns=0.028848 hold_slack_ns=-0.303495

    open output_hold/func/slow_1p08V_125C: -0.3035 ns (at least 0), u_core.u_head_port.drop_d[8]_reg/Q to drop_d[8]; 13 of 17 endpoints miss
    open top_layer: the routing tool: row, as for the frozen chip

Goals: 2,228 cells added (at most 3,740), none moved or removed, area
687,235 um2 (at most 690,000), power 84.91 mW (at most 86.0). The worst
register path at slow has +0.153 ns (``u_core.u_parser.word_data[29]_reg``
to ``word_valid_reg``); hold elsewhere is at least +0.052 ns. The drop
port reads as the frozen chip's (+0.029 / -0.304 ns at slow). Own checks
and hand-off passed: scan shift (4 chains of 1,461 to 1,469 flops),
four-state, current density (0.210), pad current (0.0969), utilization
(56.4% against 55.8% +/- 3%), floorplan and frozen items, the pad check
against the committed pad list and bond diagram, the report excerpts, and
the clock tree report: ``core_clk`` insertion 2.919 ns, skew 0.247 ns over
all registers and 0.192 to 0.247 ns within a lane, ``pix_clk`` 0.151 ns,
``head_clk`` 0.220 ns. 1,062 delay and hold cells.

Not done
--------

The drop port misses hold at slow at both configurations (listed). The
routing ``tool:`` row stands at both.
