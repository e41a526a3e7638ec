# Woodchuck

Woodchuck is a four-ink model-based error-diffusion halftoning chip for photo
inkjet printers, in IHP SG13G2. Pixels arrive in serpentine row order on a
32-bit source-synchronous port, four lanes decide one drop code per ink and
pixel at 115 MHz, and the codes leave on a 16-bit port to the printhead
driver. Each lane sits against its three SRAMs (error line, decision line and
overlap table). The chip is one flat level with an 80-pad ring.

![routed chip](runs/r31_route.png)

## Status

The RTL qualifies `scan_en` by `test_mode` (one AND gate behind
`wc_scan_enable` drives every clock gate's test enable and scan flop's SCE),
the drop port is timed over any board load from 1 to 10 pF on each pin and
a `head_clk` high time of 4.8 to 5.2 ns, with output budgets per edge and
corner and delay cells that centre `drop_clk` at slow, and the FIFO pointer
crossings name only the merged top register of each pointer. The gate feed
of the clock trees is a top-down hub tree (specification, Clock trees). The
power ring's TopMetal2 edges stand 5 um apart, and sign-off's `drc` check
runs the project's form of the kit's recommended TopMetal2 spacing TM2.bR
(`signoff/rules/recommended.drc`), which the kit's deck, run flat, does not
mark between wide lines (design review, row F4). Run r32
(runs/r32_release.rst) is `make signoff` of commit 62fadc7 in a clean
clone: it built both configurations, the error-bound change with the repair
of commit e566ecd, and its placement, trees and routes repeat run r31's
(runs/r31_release.rst), the first layout of this repair. Run r30
(runs/r30_release.rst) failed at both configurations behind a 4.08 ns
`core_clk` tree (design review, row C11).

| item | frozen chip | error-bound change |
|---|---|---|
| sign-off | OPEN: routing `tool:` row, drop port hold at slow | OPEN: the same two |
| drop output budget over 1 to 10 pF, 48% to 52% `head_clk` | setup +0.026 ns, hold -0.302 ns at slow; met at typical (+0.363 / +1.002 ns) and fast (+0.546 / +1.765 ns) | setup +0.029 ns, hold -0.304 ns at slow; met at typical (+0.364 / +1.002 ns) and fast (+0.546 / +1.765 ns) |
| setup at slow, registers and SRAMs | +0.535 ns | +0.153 ns |
| hold elsewhere, every mode and corner | +0.052 ns | +0.052 ns |
| standard-cell area (at most 690,000 um2) | 664,361 um2 | 687,235 um2 |
| power at typical (at most 86.0 mW) | 84.30 mW | 84.91 mW |
| `core_clk` insertion (at most 3.0 ns), skew over all registers (0.5 ns) | 2.894 ns, 0.230 ns | 2.919 ns, 0.247 ns |
| DRC, LVS, equivalence, bench and gate simulation with `scan_en` at 1 | pass | pass |
| the kit's TM2.bR (`own/recommended` in sign-off's `drc`) | no marker | no marker |
| own checks (scan shift, four-state, current density, pad current, utilization, floorplan, clock tree report) and hand-off | pass | pass |

The drop port cannot meet the head driver at slow over that load range with
the kit's 16 mA pads: the pads' delay spread over 1 to 10 pF (1.67 ns
rising, 1.48 ns falling at slow) and the 5% derates leave no window there,
so `drop_clk` is centred and hold misses by 0.30 ns (the integration notes
give the load mixes that meet it). The miss stands in `signoff/pending` at
both configurations. The figures of the table are run r32's; run r31 gave
the same but for static IR drop (run r32: 0.225% VDD and 0.183% VSS at the
frozen chip, 0.228% and 0.185% at the change). Releases 1.1 and 1.0 below were timed with 10 pF on
every output and a 50% `head_clk` only, and have the `scan_en` fault.

### Earlier releases

Release 1.0 is made: one `make signoff` in a clean checkout of commit
9945f4f (run r20, runs/r20_release.rst) rebuilt the frozen chip and the
error-bound change, and gave `SIGNOFF OPEN woodchuck: 27 passed; open:
routing` and `SIGNOFF OPEN woodchuck_eco: 28 passed; open: routing`. At
both the one open item is the routing `top_layer` `tool:` row (the check
counts the 60 ports on the kit's TopMetal2 bond pads; tried again in r20,
it still fails that way), and every own check and the hand-off passed.

The specification's limits now also hold a power goal (at most 86.0 mW)
and a standard-cell area goal (at most 690,000 um2) for both
configurations. Release 1.0 reads 93.97 and 94.76 mW, and 731,180 and
754,386 um2 (run r20), most of the excess being a clock tree built of the
tree builder's `sg13g2_buf_16` alone. The specification's "Clock trees"
section now plans the trees (small buffers, the clock gates and SRAM clocks
fed by a trunk of our own, early branches padded at the tree stage and on
global routes), the base flow builds them, and `make clock-report` judges
them against the plan's limits. Run r22 holds the trials that led there,
and Release 1.1 (below, run r29 of commit 42c44b1) is the result: both
configurations give `SIGNOFF OPEN` on the routing `tool:` row alone and
meet both goals and every clock tree limit (insertion delay 2.887 ns and
2.920 ns against 3.0 ns).

Closed in Release 1.0: every target of the tables below, for both databases; the change's
function, bench runs, coverage and mutants; the hand-off views, pad list
and bond diagram of both; both databases rebuilt from committed files by
one command. Open: the routing `tool:` row at both, which the floorplan
check's `signal_layers` item stands in for (see "Using it").

The frozen chip's final database
(`build/flow/results/ihp-sg13g2/woodchuck/repair/6_final.odb`) is the
same in runs r16, r18 and r20 (MD5 sum fdf58052…), and it is the start of
the error-bound change. The RTL is frozen at commit e2f5f93 (see below).
The figures name the run or check that made them; runs/r20_reports.txt
holds the worst path of each mode and corner and the IR drop of each rail
for both databases.

The frozen chip and the error-bound change, each as signed off in run r20
(`signoff run signoff/woodchuck.toml` and `signoff/woodchuck_eco.toml`,
own checks as named):

| target | specification | frozen chip | error-bound change | source |
|---|---|---|---|---|
| core clock at slow, with 5% OCV | 115 MHz (8.695 ns) | setup WNS +0.168 ns | +0.168 ns (the frozen chip's own path) | sign-off |
| hold, every mode and corner | met | +0.071 ns (fast, shift and capture), +0.091 ns (fast, functional) | +0.063 ns (fast, shift and capture), +0.087 ns (fast, functional) | sign-off |
| pixel input window, drop output budget | 1.0 to 4.0 ns in, 3.5 / 1.0 ns out | met with 10 pF on every output and a 50% `head_clk` only | the same | sign-off |
| clock slew at the registers | 150 ps at typical | 127.49 ps | 127.51 ps | sign-off |
| slew, capacitance and fanout limits | met | met (28 of 28) | met (28 of 28) | sign-off |
| pixel input rate of the workload | at least 99 Mpixel/s | 99.9 Mpixel/s | 99.9 Mpixel/s | sign-off's bench, `test=workload` |
| utilization | 53% at the start | 53.0% (57.8% routed) | 58.5% routed | utilization check, sign-off |
| cells | about 30,000 planned, 60,000 ceiling | 27,140 logic cells at synthesis, 37,901 placed | 29,010 at synthesis, 40,148 placed | sign-off |
| static IR drop per rail | 3% | 0.257% VDD, 0.218% VSS | 0.259% VDD, 0.220% VSS | sign-off, fed at every core supply pad |
| supply current density | DCCURRENTDENSITY of the technology LEF | worst 0.241 of the limit (TopVia2); pad straps at most 0.1115 | 0.244 (TopVia2); pad straps at most 0.1127 | `scripts/current_density.py`, `scripts/pad_current.py` |
| power at the typical corner | | 93.97 mW | 94.76 mW | sign-off |
| routing | Metal1 to Metal5, no violation | 0 router violations, no signal wire above Metal5; 60 ports on the bond pads counted on TopMetal2 (`tool:` row) | the same | sign-off, floorplan check |
| keep-out 250 x 250 um south-east | no cells, no Metal1 to Metal4, no fill | met | met | floorplan check, fill script |
| outline, pads, macros | unchanged by the change | | unchanged | sign-off's frozen table, floorplan check |
| cells moved, removed, added by the change | 0, 0, at most twice the change's estimate (3,740) | | 0, 0, 2,230 | sign-off's frozen table and goals |
| equivalence | final netlist against its RTL | proven (frozen RTL) | proven (patched RTL) | sign-off |
| DRC, LVS | clean | clean (SRAMs and pads black boxes to the deck) | clean | sign-off |

The core is 1,814.40 um square at (362.88, 362.88) um and the die 2,540 um
square (6,451,600 um2, the outline goal), as in every run since r06.

### Causes of the routed-database repairs, fixed in the base flow

| item | outcome | run |
|---|---|---|
| base route far from closure | routed database before the repair stage at +0.171 ns setup at slow with 19 slew or capacitance pins over (targets -0.3 ns and 20), against -1.415 ns and 120 in the baseline r11: estimates on this chip's fitted wire parasitics, the scan enable and test mode trees repaired at global route, the drop outputs out of the tree and global-route repairs; the repair stage changed 399 cells, most of them hold buffers for its own margin | r12 trials, r15, r16 |
| supply feed | a strap from every core supply pad to its ring, the IR analysis fed there: 0.25% VDD and 0.22% VSS, pad straps at most 0.111 of their DC limit (west VDD pad, 24.5 mA) | r13, r15 |
| clock trees | Release 1.0: `make clock-report` at every corner, `core_clk` skew 1.40 ns over all sinks at slow, 0.68 to 1.17 ns within a lane. Release 1.1: the planned tree (specification, Clock trees), 0.14 to 0.19 ns within a lane, 0.23 ns over all registers and 2.887 ns insertion at slow (run r28); the report fails the database above the plan's limits, and failed Release 1.0's tree (21 figures over, run r22) | r13, r15, r22, r23, r25, r26, r27, r28, r29 |
| names | the frozen chip's repair stage is `repair` (variant, scripts, target), the error-bound change is `bound` with `signoff/woodchuck_eco.toml` | r13 on |

## Error-bound change

The ink team's change, a programmable bound on the error that each lane
stores in its error line (register ERROR_BOUND at 0x10), is specified in
the interface and the specification. Its RTL, model, testbench and cases
are patches in `eco/` that `make bound-source` applies to a copy in
`build/bound/src`. Since commit e2f5f93 the frozen RTL has changed only by
the scan enable repair (commit 2f822ce). The copy's bench
(12 runs), coverage and mutants pass in CI under `signoff/woodchuck_eco.toml`.

The ECO on the database runs by make (`make bound-db`, part of `make
signoff`): the patched synthesis adds 1,870 cells, 45 of them flops, and its
cones are copied into the frozen chip's final database beside the four E
macros, placed and shortened by the detailed placer, repaired alone with
every frozen cell locked and untouchable, and routed incrementally; a frozen
net that the change's routing takes over a macro pin's limit gets a buffer
beside the pin. The change's database was first signed off in trial T6 of
run r19 (make in a clone of e186707 on the frozen chip's database); the
release run r20 rebuilt it with the same MD5 sum inside `make signoff`, and
its figures stand beside the frozen chip's in the table above. The change's
paths themselves have +0.194 ns of setup by the flow's extraction (run
r19, its last repair round); the worst setup path of the change's sign-off is the frozen chip's own.

runs/r19_eco.rst holds the trials that led there and their causes (the
clamps' cells heaped by the edit's placement, frozen nets and one register
clock that the change's routing and clock taps pushed over their limits),
and runs/r19_route.png the change's layout, which r20 drew again byte for
byte.

## Release 1.1

Release 1.1 is the planned clock tree on the same RTL, outline, pads, macros
and constraints. Its release run is r29 (runs/r29_release.rst, `make
signoff` in a clean clone of commit 42c44b1, with an empty home, at the
pinned 8 threads, in 6 h 19 min), which repeated run r28 (runs/r28_release.rst,
commit 95e73d4) exactly: both final databases are byte-equal to run r28's.
Commit 42c44b1 differs from 95e73d4 in documents, run records and the
pending list alone. The runs before it were r27 (runs/r27_release.rst,
commit 3034d34, with trials t24 to t27), r26 (runs/r26_release.rst, commit
aad4ac1), r24 (runs/r24_release.rst, commit 89a660d) and r23
(runs/r23_release_attempt.rst, commit 9cff131), whose findings it carries;
the trials between r24 and r26 are in runs/r25_insertion_trials.rst.

![Release 1.1 layout](runs/r28_route.png)
![Release 1.1 clock trees](runs/r28_clock_tree.png)

In run r29 (sign-off 1.6d):

- frozen chip: `SIGNOFF OPEN woodchuck (not signed off): 27 passed; open:
  routing`;
- error-bound change: `SIGNOFF OPEN woodchuck_eco (not signed off): 28 passed; open: routing`, with every goal item passed (7 of 7);
- own checks and hand-off: every own check of both (scan shift, four-state, current density, pad current, utilization, floorplan, clock tree report) and the hand-off (views, pad check, report excerpts in runs/r29_reports.txt) passed; `make signoff` exited 0.

The frozen chip:

| figure | Release 1.0 (run r20) | run r26 | Release 1.1 (runs r28, r29) |
|---|---|---|---|
| sign-off | OPEN, routing `tool:` row | OPEN, routing `tool:` row | OPEN, routing `tool:` row |
| setup at slow, functional | +0.168 ns | +0.412 ns | +0.380 ns |
| hold, every mode and corner | +0.071 ns | +0.052 ns | +0.057 ns |
| power at typical (goal at most 86.0 mW) | 93.97 mW | 84.61 mW | 84.76 mW |
| standard-cell area (goal at most 690,000 um2) | 731,180 um2 | 678,825 um2 | 666,760 um2 |
| clock tree cells | 1,865 `clkbuf` (`buf_16`) and 308 dummy loads, 22.03 mW | 1,969 (605 `buf_16`, 581 `buf_8`, 395 `buf_4`, 387 `buf_2`, one `inv_4`), 50,402 um2, 13.01 mW | 2,096 (602 `buf_16`, 569 `buf_8`, 409 `buf_4`, 515 `buf_2`, one `inv_4`), 51,348 um2 |
| delay and hold cells | not counted | 1,235 (740 on SRAM inputs, 180 on pixel inputs) | 1,235 (755 on SRAM inputs, 176 on pixel inputs) |
| tie cells | 2,119 | 2,119 | 332 (SRAM constant pins shared, up to eight to a tie) |
| `core_clk` skew within a lane, at slow (limit 0.30 ns) | 0.68 to 1.17 ns | 0.16 to 0.25 ns | 0.14 to 0.19 ns |
| `core_clk` skew over all registers (limit 0.50 ns) | 1.40 ns | 0.42 ns | 0.23 ns |
| `core_clk` insertion delay (limit 3.0 ns) | 3.375 ns | 3.091 ns | 2.887 ns |
| `pix_clk`, `head_clk` skew (limit 0.30 ns) | 0.424, 0.210 ns | 0.136, 0.092 ns | 0.137, 0.101 ns |
| SRAM clock lead against the lane's earliest / latest register (at least 0.05 / at most 1.0 ns) | -0.37 to +0.22 ns / not recorded | 0.59 to 0.72 / 0.76 to 0.95 ns | 0.56 to 0.66 / 0.70 to 0.81 ns |
| DRC, LVS, equivalence | clean, proven | clean, proven | clean, proven |

The clock figures are `make clock-report` on sign-off's SPEF at slow,
within `make signoff` in run r29, and by hand on the final databases in
the runs before it. Between
r26 and r28: the repair on the routed database clones a slow leaf's buffer
in place of a `buf_16` in series (design review, row C5; r27: 3.051 ns); a
`buf_16` root buffer beside the `core_clk` pad takes the pad's loads, which
it drove over about 1 mm of wire at 0.5 to 0.7 ns of slew (row C9); and the
SRAMs' constant pins share tie cells on the placed database (about 12,900
um2), so that no register moves (specification, Clock trees).

The error-bound change, rebuilt by `make signoff` on the new frozen
database (37,085 standard cells, 2,106 clock tree cells):

| figure | Release 1.0 (run r20) | run r26 | Release 1.1 (runs r28, r29) |
|---|---|---|---|
| sign-off | OPEN, routing `tool:` row | OPEN, routing `tool:` row and area goal | OPEN, routing `tool:` row |
| setup at slow, functional | +0.168 ns | +0.335 ns | +0.343 ns |
| hold, every mode and corner | +0.063 ns | +0.053 ns | +0.055 ns |
| power at typical (goal at most 86.0 mW) | 94.76 mW | 85.25 mW | 85.40 mW |
| standard-cell area (goal at most 690,000 um2) | 754,386 um2 | 701,877 um2 | 689,813 um2 |
| `core_clk` skew within a lane / over all registers | not recorded | 0.16 to 0.25 / 0.41 ns | 0.14 to 0.22 / 0.26 ns |
| `core_clk` insertion delay (limit 3.0 ns) | not recorded | 3.118 ns | 2.920 ns |
| `pix_clk`, `head_clk` skew (limit 0.30 ns) | not recorded | 0.136, 0.092 ns | 0.136, 0.104 ns |
| DRC, LVS, equivalence | clean, proven | clean, proven | clean, proven |

The area goal at the change is met by 187 um2 only.

Both clock tree reports pass. Open in Release 1.1: the routing `tool:` row
at both configurations, as in Release 1.0; sign-off 1.6d fails its
`top_layer` item on the same 60 ports at their bond pads (tried again in
runs r27 and r29). The pixel capture registers stay at the balanced
`pix_clk` insertion, the earliest branch that the plan allows: an early
branch of their own (trials t26 and t27, run r27) took the pixel inputs'
delay cells from 176 to 139 but needed 46 to 87 on the paths out of the
capture registers, for 1,226 to 1,266 delay cells in all against 1,229
(design review, row C10). Release 1.1 is rebuilt with `git checkout
42c44b1 && make signoff`, and Release 1.0 with `git checkout 9945f4f &&
make signoff`.

## Release 1.0

Release 1.0 is commit 9945f4f, and run r20 its record
(runs/r20_release.rst): `make signoff` in a clean checkout, with an empty
home and a reduced environment (`env -i` with `PATH`, `PDK_ROOT`,
`FLOW_HOME` and `PYTHON_EXE`), at the pinned 8 threads, in 2 h 29 min. It built both databases, ran both sign-offs (`SIGNOFF OPEN` at
both, on the routing `tool:` row alone), every own check of both, and the
hand-off: `build/views/woodchuck` and `build/views/woodchuck_eco` (GDS with
seal ring and fill, LEF, netlist, Liberty and SPEF per corner, SDC per
mode), the pad list and bond diagram regenerated from each final database
and equal to `doc/pad_list.rst` and `doc/bond_diagram.svg`, and the report
excerpts kept in runs/r20_reports.txt. The integration notes
(`doc/integration.rst`) give the pads and supplies, the keep-out, clocks and
port budgets, the ERROR_BOUND register, the kit notes and how to rebuild
each database. Commits after 9945f4f change only runs/, the README and
doc/.

## RTL freeze

The RTL was frozen at commit e2f5f93, the last change being the pixel loop's
per-candidate select. Commit 2f822ce repaired it once since, for the scan
enable (a failing bench run with `scan_en` at 1). From here an RTL change needs a reason from a report, a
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

`make signoff` rebuilds both databases from a clean build folder. The frozen
chip: the flow to detailed routing (variant `base`), the repair stage on the
routed database (variant `repair`, `make repair`: extraction as sign-off
reads it, then three functional rounds and a capture round of repair and
incremental routing; each functional round repairs the nets over a slew or
capacitance limit on their extracted wires one by one, for their detour
around the SRAM rows), the flow's finish stage, the GDS with seal ring and
fill, then `signoff run signoff/woodchuck.toml --record` and the project's
own checks (scan shift simulation, four-state simulation, supply current
density, pad strap current, utilization, the floorplan and scan check on the
final database, the clock tree report against the plan's limits and the
picture of the clock nets). Beside that sign-off, the
error-bound change is built on the same database (variant `bound`, `make
bound-db`: the patched RTL's synthesis; its cones copied in, placed beside
the error-line SRAMs, legalised with a site of padding each side and their
nets shortened by the detailed placer's improvement, every frozen cell
locked; up to four rounds of repair of the new cells alone and incremental
routing, the first on placement estimates, the later ones on extracted
wires and by sizing only, a round with nothing to repair keeping its input;
finish, GDS with seal ring and fill). Then `signoff run
signoff/woodchuck_eco.toml --record` and the same own checks on the change
(`make bound-checks`, which also holds outline, pads and macros to the
frozen chip's and runs the clock tree report on the change's database). Last, `make views` writes the hand-off views of both databases,
`make pads-check` holds the pad list and bond diagram to each final
database, and `make reports` writes excerpts of their timing and IR reports
(integration notes, "Rebuilding the databases"). The chip is one flat level,
so there is no hierarchy to time across: the sign-off timing is the flat
timing.

Clock tree work is judged before routing: `scripts/tree_trial.sh NAME [grt]
CTS_ARGS=...` runs the tree stage (and global route) of the base flow on a
copy of the placed database at four threads, with the clock tree report on
the placement or global-route estimate and `scripts/tree_cells.tcl`'s count
of tree cells, clock wire, delay cells, area and the flow's power estimate.
`scripts/hold_cells.tcl` counts delay and hold cells by the pins their chains
end on.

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
