# ijssel-hlr

ijssel-hlr is a hue-preserving adaptive highlight rolloff engine for the video
path of a 1080p30 broadcast camera head, built as one flat hard macro
(`ijssel_hlr`) on IHP SG13G2 at 120 MHz. It takes 3 x 16-bit linear RGB at one
pixel per clock and returns 3 x 12-bit encoded RGB. Intensity above an
adaptive per-region knee is compressed, both chroma axes take one factor so hue
holds, and a bisection finds the largest chroma scale at which every encoded
channel stays inside its code range. Curves are loaded over AXI4-Lite. Seven
SRAMs hold the statistics, the knee table and the curves.

![Routed layout, run route-9](runs/route-9.png)

The picture shows the routed design of run route-9, the release run, without
its fill: the SRAMs at the core edges with their pins facing the logic, the
logic in blue, the clock tree and its padding in green, and the pins on their
sides.

## Status

The design is **signed off** in two releases. Release 1.0 (commit 616e9f4)
is the design built from the committed RTL. `make signoff` on a clean
checkout of it (run route-9, sign-off run signoff-6) built every stage to
GDS and the hand-off views and gave `SIGNOFF PASS ijssel_hlr: 29 passed`,
with `signoff/pending` empty. Every project check passed and each failed on
its bad input. `signoff run signoff/ijssel_hlr.toml --release` passed on the
same build. Release 1.1 (commit bc872c5) is a functional ECO on that
database and is signed off with its own configuration (section Release 1.1
below). Only a `SIGNOFF PASS` from the `signoff` command counts as signed
off.

ijssel_hlr is one flat level: there is no hierarchy of hardened blocks, so no
flat timing across levels is run, and sign-off's `levels` check has nothing
to judge.

Since the RTL freeze, one RTL change was made, for a reason from a report:
sign-off of route-5 missed setup by 0.459 ns on the register read
multiplexer, evaluated in one `clk` period after an `axi_clk` launch. The
register block now registers the AXI request on `clk` before it decodes it
(commit c7fba03, design review in `doc/design_review.rst`, section 5), and a
register access answers one `axi_clk` cycle later. The outline was held at
its RTL-freeze size, so the utilization at the start of placement rose from
52.81% to 53.07%.

## Release 1.0

Release 1.0 is commit 616e9f4. Its release run is route-9: `make signoff
HLR_RUN=route-9 SIGNOFF_ARGS=--record` on a clean checkout, 8 threads, whose
sign-off figures are in `runs/signoff.csv`, followed by `signoff run
signoff/ijssel_hlr.toml --release` on the same build (release-1), which
compared the run's figures with `runs/signoff.csv` and gave `SIGNOFF PASS
ijssel_hlr: 30 passed`. The hand-off views are those that `make handoff`
writes to `build/handoff` (`doc/integration.rst`). Later commits leave its
build inputs as they are and add release 1.1 beside it. The rebuild of
release 1.1 (rebuild-3 on commit 675efea) built release 1.0 again with the
same final timing (route-10) and the same sign-off figures (signoff-7).

The targets and the results of the release run are listed below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner, maximum RC | 8.333 ns | +0.333 ns worst slack, both modes | signoff-6 |
| Hold at fast corner, minimum RC | met | +0.044 ns worst slack, both modes | signoff-6 |
| AXI clock | 16.667 ns, timed with `clk` | `axi_clk` registers 0.030 ns before `clk` (slow), 0.022 ns after (fast) | route-9, `scripts/clock_report.sh` |
| Throughput | 1 pixel per cycle | 1.0 (`bench_pixels_per_cycle`) | signoff-6 |
| Pixel latency | at most 22 + BISECT_STEPS = 28 cycles | 22, constant | signoff-6 |
| Bisection depth | 6 to 10 steps | 6 | `rtl/hlr_pkg.sv` |
| Cells | ceiling 60,000, planned 30,000 | 45,761 after synthesis | signoff-6 |
| Utilization at start of placement | 53% | 53.07% | route-9, `scripts/utilization.py` |
| Outline | rectangle, 1.3:1, die at most 2,040,000 um2 | core 1607.04 x 1236.06 um, die 1626.24 x 1251.18 um (2,034,719 um2) | signoff-6 |
| Routing, DRC, LVS | clean, no waiver | 0 router violations, no opens or shorts, 0 DRC violations with the kit's deck (SRAMs as black boxes), LVS passed | signoff-6 |
| Static IR drop | 3% per rail | 0.38% at 78.5 mW on the workload run | signoff-6 |
| Clock tree | registers within 0.3 ns, SRAM pins 0.3 to 0.6 ns early, axi_clk within 0.15 ns | spread 0.266 ns (slow) and 0.123 ns (fast), SRAM pins 0.486 ns early, axi_clk 0.030 ns | route-9, `scripts/clock_report.sh` |
| Stall paths at both corners | positive slack, no exception | 514 endpoints, worst setup +2.558 ns (slow), worst hold +0.226 ns (fast), sign-off extraction | `runs/route-9-stall-paths.txt` |
| Three 128 x 96 frames under random backpressure | bit-exact | bit-exact on RTL and on the synthesized and final netlists, with long stalls (`backpressure_long`) and near-constant toggling (`backpressure_toggle`) | signoff-6 bench and gatesim |
| Coverage | 90% lines and branches | 98.0% lines, 95.9% branches | signoff-6 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | signoff-6 |
| Scan shift | every chain shifts | 8 chains (7 of 716 or 717 flip-flops on `clk`, 1 of 102 on `axi_clk`) shift exactly | route-9, `scripts/scan_shift.sh` |

The flow's own final timing at the sign-off corners (`make corners`) read
+0.333 ns of setup and +0.044 ns of hold, the same as sign-off. Eight mutant
survivors change state inside the block and nothing at its ports. The bench
may not reach inside the design, so they stand with their reasons in
`runs/mutants-2.rst`.

`runs/README.rst` has the table of runs and the records of the runs that
decided something.

## Release 1.1

Release 1.1 makes `STATUS.PASS_DONE` write-1-to-clear: a write of 1 to bit 2
with `WSTRB[0]` high clears it, and a pass that completes at the edge at
which the write takes effect leaves it set. Nothing else changes. The
behaviour of each release is in `doc/interface.rst` (sections 4.3, 5 and 6)
and the specification's register text, and the change's review in
`doc/design_review.rst`, section 6.

The change is an ECO on the release 1.0 database. The committed RTL, bench,
model, flow and constraints stay those of release 1.0, so `make gds` still
builds release 1.0. `make eco` applies `eco/pass_done_w1c.patch` to a copy in
`build/eco1/src`, synthesizes it, copies the changed cones into the release
database (4 cells added, 3 removed, none moved), routes the changed nets with
every other net held, releasing the held neighbours listed in
`eco/pass_done_w1c.released` and those that block the new wires, and writes
GDS and the corner reports. `signoff/ijssel_hlr_eco1.toml` signs it off
against the patched netlist and RTL, with the release database as its
`[frozen]` start, goals on the ECO's figures and four planted faults that
the bench must catch. `make eco-handoff` writes its views to
`build/handoff-eco1`.

![Cells and wires of the ECO, run eco1-5](runs/eco1-5.png)

Release 1.1 is commit bc872c5 and is **signed off**. Its release run is
rebuild-4: `make signoff HLR_RUN=rebuild-4 SIGNOFF_ARGS=--record` on a clean
checkout of bc872c5, 8 threads. It built release 1.0 to GDS (route-11, the
same database as route-9), the ECO on it and the views of both, gave
`SIGNOFF PASS ijssel_hlr: 29 passed` (signoff-8) and `SIGNOFF PASS
ijssel_hlr_eco1: 31 passed` (eco1-7), and passed every project check on
both databases, each failing on its bad input, with `signoff/pending`
empty. Before it, rebuild-3 on commit 675efea, whose build inputs equal
those of bc872c5, built the same two databases, and on that build the ECO's
sign-off (eco1-6) and `signoff run signoff/ijssel_hlr_eco1.toml --release`
(release-2) gave `SIGNOFF PASS ijssel_hlr_eco1: 31 passed` and `32 passed`.
Its own ECO sign-off was stopped, because 675efea still listed two
`signoff/pending` rows that the database no longer fails and a goal on
rerouted nets that had left out the removed gates' nets (run record
`runs/eco1-5.rst`). Later commits change only documents and records.

In both sign-offs the RTL comparison proves 16,720 of its 16,723 compare
points. The remaining three, bit 25 of `p21_product` in each encoder lane,
rest on 20,000 random cycles, as sign-off's note says.

The ECO's goals and the results of eco1-7 are listed below.

| Figure | Goal | eco1-7 |
|---|---|---|
| Cells added, removed | at most 4, 3 | 4, 3 |
| Cells moved, resized | 0, 0 | 0, 0 |
| Nets routed again | at most 24 | 23 |
| Setup, slow corner, maximum RC | at least +0.166 ns | +0.332 ns (release 1.0: +0.333 ns) |
| Hold, fast corner, minimum RC, both modes | at least +0.034 ns | +0.044 ns (release 1.0: +0.044 ns) |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged, 3 removed cells listed |
| Planted faults caught by the bench | 4 of 4 | 4 of 4 |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 27 of 30, 15 of 20; 98.0% lines, 95.9% branches |
| Routing, DRC, LVS | clean, no waiver | 0 router violations, 0 DRC violations (SRAMs as black boxes), LVS passed |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's self-test, checks that the committed cases equal what the generator
writes, runs `signoff run signoff/ijssel_hlr.toml --only lock,design,bench,coverage,mutants`
and the same on release 1.1's patched copy (`signoff/ijssel_hlr_eco1.toml`),
runs the four-state reset check (`scripts/reset_xcheck.sh`) and shows it
failing on its bad input, takes the flow through global placement, runs
`signoff run --early` on the placed database, and holds the placed design to
the floorplan and scan targets (`scripts/check_floorplan.py`, also shown
failing on its bad input). It takes about 10 minutes on 8 cores.

| Command | What it does |
|---|---|
| `make ci` | The CI run described above |
| `make bench` | RTL bench through `signoff --only lock,design,bench` |
| `make cases` | Regenerates `tests/cases/` from `model/make_cases.py` |
| `make global_place` | Synthesis, floorplan, scan replacement, power grid, pins and global placement |
| `make gds` | The whole flow to GDS, with the timing ECO after detailed routing and the final timing of both modes at the sign-off corners (`make corners`) |
| `make signoff` | Release 1.0 from the checkout to GDS, the release 1.1 ECO on it, the hand-off views of both, both sign-off runs and every project check on both databases with its bad input; summary in `build/signoff/summary.txt` (about 2 hours 10 minutes on 8 cores; `HLR_RUN` names the run, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS, abstract LEF, netlist, Liberty at slow, typical and fast, SPEF at maximum, nominal and minimum RC and SDC by mode into `build/handoff`, each checked and loaded once as an integrator would |
| `make scan-shift`, `make utilization` | Scan shift simulation through every chain, and utilization at the start of placement and on the final database |
| `make picture` | Picture of the routed design |
| `make eco` | Release 1.1: the ECO on the release database in `build/eco1` (`make eco-handoff` for its views, `make eco-picture` for its picture) |
| `make stall-paths`, `make clock-report` | Stall path report on the sign-off parasitics, and clock arrivals by sink group on the routed design |

The tools needed are those installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`. Only a `SIGNOFF PASS` from
`signoff` counts as signed off; the project's own scripts cover only the scan
shift simulation, the four-state reset simulation, utilization, skew and
insertion delay, the stall path report and the floorplan and scan check. The build folder `build/` is not part of the
repository.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification with the floorplan and clocking, interface, integration notes and design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and case generator |
| `tests/cases/` | Bench stimulus and expected output, generated by `model/make_cases.py` |
| `constraints/` | SDC by mode (`func`, `shift`) and for the scan ports |
| `flow/` | ORFS configuration, floorplan generator and Tcl hooks |
| `scripts/` | CI and sign-off steps and the project's own checks |
| `signoff/` | Sign-off configuration, the locked limits and the open items (`pending`) |
| `runs/` | Run table, run records and layout pictures |
