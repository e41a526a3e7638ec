# Woodchuck

Woodchuck is a four-ink model-based error-diffusion halftoning chip for photo
inkjet printers, in IHP SG13G2. Pixels arrive in serpentine row order on a
32-bit source-synchronous port, four lanes decide one drop code per ink and
pixel at 115 MHz, and the codes leave on a 16-bit port to the printhead
driver. Each lane sits against its three SRAMs (error line, decision line and
overlap table). The chip is one flat level with an 80-pad ring.

![routed chip](runs/r13_route.png)

## Status

The chip is routed, repaired on its routed parasitics by a scripted repair
stage, and streamed to GDS with seal ring and fill. It is not signed off.
Run r13 (`make signoff` in a clean checkout of commit 4ea784a) ended
SIGNOFF FAIL on four items, each of one net, one input or one new shape:
lane 1's T read enable over its slew limit at slow (0.677 ns against
0.595 ns), one clock pin over the clock slew limit at typical (316 ps
against 150 ps), the pixel inputs' hold in the shift and capture modes
(-0.021 ns at fast, 3 endpoints), and 40 DRC markers where the new pad
straps ended off the kit's 5 nm grid. Their causes are fixed in the flow
(commits 63229d6 and the pad-strap grid fix): a fifth repair round with the
fixed scripts on r13's database passed sign-off's electrical and clock
groups (trial r14), the pixel-input fix was judged at the clock tree stage
alone, and the grid fix by the kit's DRC tables on the floorplan's pad
bands. No clean-checkout run of
the fixed flow exists yet; it is the next step, and its final database is
meant to become the frozen chip's signed-off database. The routing check
counts the ports on the bond pads, a `tool:` row, the one row of
`signoff/pending`; r13's four items are in its record (runs/r13_release.rst)
and are left off the pending list, since the fixed flow is expected to
clear them. The RTL is frozen at commit
e2f5f93 (see below). The figures name the run or check that made them.

Run r11 (`make signoff` of commit 34e4f93, before the base-flow changes) gave
SIGNOFF OPEN on the `tool:` row alone; it is the baseline. The base flow now
reaches the repair stage at +0.209 ns setup with 19 slew or capacitance pins
over, against -1.415 ns and 120 in r11 (records r12 and r13).

| target | specification | measured | source |
|---|---|---|---|
| core clock at slow, with 5% OCV | 115 MHz (8.695 ns) | setup WNS +0.150 ns | sign-off of run r13 |
| hold, every mode and corner | met | functional +0.089 ns (fast); shift and capture -0.021 ns at `pix_d[13]` (open, fixed in the flow) | sign-off of run r13 |
| pixel input window, drop output budget | 1.0 to 4.0 ns in, 3.5 / 1.0 ns out | met; drop outputs +0.29 ns setup, +2.86 ns hold | sign-off of run r13 |
| clock slew at the registers | 150 ps at typical | 316 ps at one pin (open, fixed in the flow; trial r14 passes) | sign-off of run r13 |
| slew and capacitance limits | met | 1 slew pin over at slow (open, fixed in the flow; trial r14 passes); capacitance met | sign-off of run r13 |
| pixel input rate of the workload | at least 99 Mpixel/s | 99.9 Mpixel/s | bench run `test=workload` |
| starting utilization | 53% | 53.0% (57.8% routed) | utilization check and sign-off of run r13 |
| cells | about 30,000 planned, 60,000 ceiling | 27,140 logic cells at synthesis, 37,860 placed | sign-off of run r13 |
| static IR drop per rail | 3% | 0.25% VDD, 0.22% VSS, fed at every core supply pad | sign-off of run r13 |
| supply current density | DCCURRENTDENSITY of the technology LEF | worst 0.242 of the limit (Metal1); pad straps at most 0.112 of their limit | `scripts/current_density.py`, `scripts/pad_current.py`, run r13 |
| power at the typical corner | | 94.0 mW | sign-off of run r13 |
| routing | Metal1 to Metal5, no violation | 0 router violations, no signal wire above Metal5; 60 ports on the bond pads counted on TopMetal2 (`tool:` row) | sign-off and floorplan check of run r13 |
| keep-out 250 x 250 um south-east | no cells, no Metal1 to Metal4, no fill | met | floorplan check, fill script |
| DRC, LVS | clean | LVS clean; DRC 40 markers, TopMetal2 off the 5 nm grid on the new pad straps (open, fixed in the flow) | sign-off of run r13 |

The core is 1,814.40 um square at (362.88, 362.88) um and the die 2,540 um
square (6,451,600 um2, the outline goal), as in every run since r06.

## Error-bound change

The ink team's change, a programmable bound on the error that each lane
stores in its error line (register ERROR_BOUND at 0x10), is specified in
the interface and the specification. Its RTL, model, testbench and cases
are patches in `eco/` that `make bound-source` applies to a copy in
`build/bound/src`; `git diff e2f5f93 -- rtl/` stays empty. The copy's bench
(12 runs), coverage and mutants pass in CI under `signoff/woodchuck_eco.toml`.
The ECO on the database, its layout and its sign-off are not done yet.

## RTL freeze

The RTL is frozen at commit e2f5f93, the last change being the pixel loop's
per-candidate select. From here an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI with the mutants.

## Using it

The test command, which CI runs, is

    make ci

It runs the reference model's tests, `signoff run signoff/woodchuck.toml
--only lock,design,bench,mutants`, the same with coverage for the
error-bound copy under `signoff/woodchuck_eco.toml`, the flow through global
placement, the
early sign-off on the placed database, the floorplan and scan check with its
bad cases, and every own check's failing case. `make bench` runs the
testbench alone and `make place` the flow to placement.

`make signoff` rebuilds the chip from a clean build folder: the flow to
detailed routing (variant `base`), the repair stage on the routed database
(variant `repair`, `make repair`: extraction as sign-off reads it, then three
functional rounds and a capture round of repair and incremental routing;
each functional round repairs the nets over a slew or capacitance limit on
their extracted wires one by one, for their detour around the SRAM rows),
the flow's finish stage, the GDS with seal ring and fill, then `signoff run
signoff/woodchuck.toml --record` and the project's own checks (scan shift
simulation, four-state simulation, supply current density, pad strap
current, utilization, the floorplan and scan check on the final database,
and the clock tree report). `make views` writes the hand-off views of the
frozen chip and of the ECO, `make pads-check` holds the pad list and bond
diagram to each final database, and `make reports` writes excerpts of their
timing and IR reports (integration notes, "Rebuilding the databases"). The chip
is one flat level, so there is no hierarchy to time across: the sign-off
timing is the flat timing.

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
| `eco/` | the error-bound change: patches and their make targets |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, verification, design review, pad list and bond diagram |
| `runs/` | run table and records |
