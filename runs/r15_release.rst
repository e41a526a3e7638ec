r15: make signoff with the repair-stage and pad-strap fixes
===========================================================

Run r15 is one uninterrupted ``make signoff`` in a fresh clone of commit
07bfac1 (empty build folder, empty home, reduced environment) at the flow's
8 threads. It carries the fixes of record r13: the clock slew repair
anchored on the worst clock pin, growing slew margins for nets repaired
before, the pixel inputs' shift hold repaired again at the clock tree stage,
and the pad straps on the kit's 5 nm grid. The flow took 1 h 40 min to the
sealed GDS, and sign-off about an hour more.

Verdict: ``SIGNOFF FAIL woodchuck (not signed off): 26 passed; failed:
clocks; open: routing``. One pin failed:

* clock slew at typical, every mode: ``scan_lockup_1_6/GATE_N`` at
  151.99 ps against 150 ps, 1 of 5,815 clock pins.

Every item of r13's four failures passed: electrical 28 of 28, slack 51 of
51 (the pixel inputs' shift and capture hold included), DRC 3 of 3 with no
off-grid marker, and the other clock pins. The routing ``top_layer`` tool
row stayed open as before. The project's own checks passed: scan shift
through four chains of 1,452, 1,451, 1,452 and 1,452 flops, four-state on
RTL and netlist, current density at 0.241 of the limit (TopVia2), pad straps
at most 0.111 of theirs (``u_pad_vdd_w``, 24.5 mA), utilization 53.0%, the
floorplan check and the clock tree report.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r15
   * - setup at slow (functional)
     - +0.150 ns
     - +0.168 ns
   * - hold at fast (worst mode)
     - -0.021 ns (shift, ``pix_d[13]``)
     - +0.072 ns (shift)
   * - clock slew, worst pin
     - 316 ps
     - 151.99 ps
   * - DRC markers
     - 40
     - 0
   * - IR drop VDD, VSS
     - 0.25%, 0.22%
     - 0.253%, 0.218%
   * - power at typical
     - 94.0 mW
     - 93.9 mW
   * - placed cells, utilization
     - 37,860, 57.8%
     - 37,900, 57.8%
   * - wire length
     - 2.298 m
     - 2.302 m

Cause of the miss
-----------------

The repair stage's clock slew plan read only the ``CLK`` pins, so a lockup
latch's ``GATE_N`` was never planned. The limit covers all 5,815 clock pins:
5,810 flops and the five lockup latches. With ``GATE_N`` read too, the plan
on r15's final database (``repair_extract.tcl`` of commit c8a8e8d, the
repair stage's own extraction) names exactly that net,
``clknet_5_0_0_core_clk_in_regs`` at 0.152 ns, and buffers the latch's
group.

Base route and repair stage
---------------------------

The routed database before the repair stage, by the stage's extraction:
setup +0.171 ns at slow, 19 slew or capacitance pins over (10 slew, 9
capacitance, the drop pads' board load left out), against the targets of
-0.3 ns and 20 pins and against r11's -1.415 ns and 120 pins. Hold was -0.438
ns at slow and -0.205 ns at fast before the stage. The stage changed 398
cells in its four rounds (302, 23, 1 and 72); most of round 1's were hold
buffers for its own 0.10 ns margin, and round 4 is the capture-mode hold
round.

Clock tree
----------

``make clock-report`` on the final database with sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` registers
     - slow
     - typical
     - fast
   * - insertion delay, all 4,692
     - 2.031 to 3.384 ns
     - 1.301 to 2.244 ns
     - 0.878 to 1.577 ns
   * - skew within a lane
     - 0.680 to 1.172 ns
     - 0.470 to 0.832 ns
     - 0.350 to 0.621 ns
   * - free tree (539 registers)
     - 2.192 to 2.932 ns
     - 1.393 to 1.918 ns
     - 0.944 to 1.341 ns

At fast the SRAM clock pins lead their lanes' latest registers by 0.26 to
0.63 ns and their earliest by -0.19 to +0.10 ns. Lane 1's datapath gate
branch (419 sinks) trails the free tree by 0.633 ns at fast, the most of the
40 gated branches. The balancing trial of record r13 found no hold buffer to
save by delaying the free tree, so the tree is left as built.

Not done
--------

A clean-checkout run of the lockup latch fix is run r16. The picture
``r15_route.png`` is the routed final database.
