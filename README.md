# Woodchuck

Woodchuck is a four-ink model-based error-diffusion halftoning chip for photo
inkjet printers, in IHP SG13G2. Pixels arrive in serpentine row order on a
32-bit source-synchronous port, four lanes decide one drop code per ink and
pixel at 115 MHz, and the codes leave on a 16-bit port to the printhead
driver. Each lane sits against its three SRAMs (error line, decision line and
overlap table). The chip is one flat level with an 80-pad ring.

![routed chip](runs/r09_route.png)

## Status

The chip is routed, repaired on its routed parasitics by a scripted ECO, and
streamed to GDS with seal ring and fill (run r09: `make signoff` in a clean
checkout of commit af31d2c; the pending list of commit 0e8e8d8, which
changes no file that the flow reads, was pulled in before the sign-off). It
is not signed off, and two items stay open: one SRAM data input of lane 3
is over its slew limit at slow (0.624 ns against 0.595 ns), and the routing
check counts the ports on the bond pads (a `tool:` row). Setup, hold and
recovery are met in every mode and at every corner, the clock slew, the
capacitance limits, DRC, LVS and IR drop are clean, and the project's own
checks pass. Run r07 was one uninterrupted `make signoff` of the earlier ECO
(commit 054b3af), with its recovery, slew and capacitance misses.
The current commit adds a third functional round to the ECO, which cleared
that slew pin in a trial on run r09's result (record r10); no clean-checkout
run of it has been made yet.
Every open item is in `signoff/pending` with its figure and cause. The RTL is
frozen at commit e2f5f93 (see below). The figures name the run or check that
made them.

| target | specification | measured | source |
|---|---|---|---|
| core clock at slow, with 5% OCV | 115 MHz (8.695 ns) | setup WNS +0.414 ns; recovery met | sign-off of run r09 |
| hold, every mode and corner | met | worst +0.086 ns (fast) | sign-off of run r09 |
| pixel input window, drop output budget | 1.0 to 4.0 ns in, 3.5 / 1.0 ns out | met; drop outputs +0.54 ns setup, +2.80 ns hold | sign-off of run r09 |
| clock slew at the registers | 150 ps at typical | 132.6 ps | sign-off of run r09 |
| slew and capacitance limits | met | 1 slew pin over at slow (lane 3's T `A_DIN[9]`, 0.624 ns against 0.595; open); capacitance met | sign-off of run r09 |
| pixel input rate of the workload | at least 99 Mpixel/s | 99.9 Mpixel/s | bench run `test=workload` |
| starting utilization | 53% | 53.0% (58.1% routed) | floorplan check, run r01; sign-off of run r09 |
| cells | about 30,000 planned, 60,000 ceiling | 27,140 logic cells at synthesis, 38,652 placed | sign-off of run r09 |
| static IR drop per rail | 3% | 0.26% VDD, 0.24% VSS | sign-off of run r09 |
| supply current density | DCCURRENTDENSITY of the technology LEF | worst 0.197 of the limit (Metal1) | `scripts/current_density.py`, run r09 |
| power at the typical corner | | 94.6 mW | sign-off of run r09 |
| routing | Metal1 to Metal5, no violation | 0 router violations, no signal wire above Metal5; 60 ports on the bond pads counted on TopMetal2 (`tool:` row) | sign-off and floorplan check of run r09 |
| keep-out 250 x 250 um south-east | no cells, no Metal1 to Metal4, no fill | met | floorplan check, fill script |
| DRC, LVS | clean | clean (SRAMs and pads black boxes to the deck) | sign-off of run r09 |

The core is 1,814.40 um square at (362.88, 362.88) um and the die 2,540 um
square (runs r06, r07 and r09).

## RTL freeze

The RTL is frozen at commit e2f5f93, the last change being the pixel loop's
per-candidate select. From here an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI with the mutants.

## Using it

The test command, which CI runs, is

    make ci

It runs the reference model's tests, `signoff run signoff/woodchuck.toml
--only lock,design,bench,mutants`, the flow through global placement, the
early sign-off on the placed database, the floorplan and scan check with its
bad cases, and every own check's failing case. `make bench` runs the
testbench alone and `make place` the flow to placement.

`make signoff` rebuilds the chip from a clean build folder: the flow to
detailed routing (variant `base`), the timing ECO on the routed database
(variant `eco`, `make eco`: extraction as sign-off reads it, then three
functional rounds and a capture round of repair and incremental routing;
each functional round repairs the nets over a slew or capacitance limit on
their extracted wires one by one, for their detour around the SRAM rows),
the
flow's finish stage, the GDS with seal ring and fill, then `signoff run
signoff/woodchuck.toml --record` and the project's own checks (scan shift
simulation, four-state simulation, supply current density, utilization, and
the floorplan and scan check on the final database). `make views` writes the
hand-off views. The chip is one flat level, so there is no hierarchy to time
across: the sign-off timing is the flat timing.

The tools are those installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout and Python 3 with pytest, which `.ci/run` installs.
Build results go to `build/`.

Where the sign-off command cannot serve the design, the item stays open in
`signoff/pending` with a reason that starts with `tool:`, and the project's
smallest own check stands in:

- routing `top_layer`: the check counts the chip's ports, which lie on the
  kit's bond pads (TopMetal2) as a padded chip's must. The signal wires are
  judged by the `signal_layers` item of `scripts/check_floorplan.tcl` on the
  final database: no signal wire above Metal5, and no port pin above Metal5
  off its own bond pad.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and the generator of the bench cases |
| `tests/` | model tests, generated cases and bad inputs for the project's own checks |
| `constraints/` | SDC for the functional, scan shift and scan capture modes |
| `flow/` | OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, verification, design review, pad list and bond diagram |
| `runs/` | run table and records |
