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

The design is **signed off** in four releases. Release 1.0 (commit 616e9f4)
is the design built from the committed RTL. `make signoff` on a clean
checkout of it (run route-9, sign-off run signoff-6) built every stage to
GDS and the hand-off views and gave `SIGNOFF PASS ijssel_hlr: 29 passed`,
with `signoff/pending` empty. Every project check passed and each failed on
its bad input. `signoff run signoff/ijssel_hlr.toml --release` passed on the
same build. Release 1.1 (commit bc872c5) is a functional ECO on that
database and is signed off with its own configuration (section Release 1.1
below). Only a `SIGNOFF PASS` from the `signoff` command counts as signed
off.

Release 2.0, the 7.5 ns grade (section Release 2.0 below), is **signed
off** at commit 9caaa79. `make signoff` on a clean checkout of it
(rebuild-9) built release 1.0 again to the database recorded before the
grade's changes, the release 1.1 ECO on it and the grade, and gave `SIGNOFF
PASS ijssel_hlr: 29 passed` (signoff-10), `SIGNOFF PASS ijssel_hlr_eco1: 31
passed` (eco1-9) and `SIGNOFF PASS ijssel_hlr_133: 31 passed` (g133-2,
setup +0.319 ns, hold +0.040 ns at 7.5 ns). Every project check passed on
all three databases and failed on its bad input, and `signoff/pending` is
empty. The run took 3 hours 17 minutes. `signoff run
signoff/ijssel_hlr_133.toml --release` on the same build (release-4) gave
`SIGNOFF PASS ijssel_hlr_133: 32 passed`.

Release 1.2, the same block at 120 MHz for less power (section Release 1.2
below), is **signed off** at commit 9e2016c. `make signoff` on a clean
checkout of it (rebuild-10, `runs/lp-4.rst`) built all four releases and
gave `SIGNOFF PASS ijssel_hlr: 28 passed` (signoff-11), `SIGNOFF PASS
ijssel_hlr_eco1: 30 passed` (eco1-10), `SIGNOFF PASS ijssel_hlr_133: 30
passed` (g133-3) and `SIGNOFF PASS ijssel_hlr_lp: 30 passed`
(lp-signoff-2, 49.56 mW on the workload run against the goal of 60 mW and
release 1.1's 78.5 mW, setup +0.097 ns, hold +0.035 ns). The release 1.0
and 2.0 databases matched their recorded SHA-256, release 1.2's equalled
lp-route-4's, every project check passed on all four databases and failed
on its bad input, and `signoff/pending` is empty. The run took 3 hours 6
minutes. In all four runs `lock` was not applicable, because the clone
stood outside the work area that holds the locked copy, so the first three
count one passed group fewer than in rebuild-9; `signoff lock` in the clone
afterwards gave `LOCK PASS`. `signoff run signoff/ijssel_hlr_lp.toml
--release` on the same build (release-5) gave `SIGNOFF PASS ijssel_hlr_lp:
32 passed`, its `lock` group included. Still open in release 1.2, and
listed as weaknesses: the delay chains that the ECO after routing adds to
the tree (1,175 cells, 3.99 mW), which the plan wanted few of; the small
setup and hold margins; and no bench frame with `CTRL.PASS_EN` clear.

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

## Release 2.0

Release 2.0 is a faster grade of the same block: `clk` at 7.5 ns (133.3
MHz) and `axi_clk` at 15.0 ns, still divided by two outside the block, with
release 1.1's function. It is a drop-in for release 1.0: top module, ports,
outline, signal pins and TopMetal1 supply straps are those of release 1.0.
The plan is in the specification's text for the grade (sections 13.1, 13.4
and 13.5), its review and the review of its RTL patches in
`doc/design_review.rst`, section 7, and what changes for the chip in
`doc/integration.rst`, section 12.

The grade is built like the ECO, but its whole flow runs in a copy.
`make grade-gds` writes `build/g133/src`, a copy of the repository with
`eco/pass_done_w1c.patch` and then the patches listed in `grade/series`
applied, and runs synthesis, the flow, the views (`make grade-handoff`) and
the project checks (`make grade-*`) in that copy as the project root, so
that every script reads the copy's constraints at 7.5 ns. The committed
scripts keep their release 1.0 settings. The grade's patches are:

| Patch | Change | Reason |
|---|---|---|
| `period.patch` | 7.5 and 15.0 ns in the constraints, design description and synthesis target | the grade |
| `pins.patch` | every signal pin from `grade/release_pins.txt`, fixed before placement | drop-in pins, written from the release 1.0 database by `grade/release_pins.py` |
| `bisect.patch` | each bisection step registers its decision with both outcomes, in copies of at most 8 loads | decision fan-out, finding G1 |
| `output_buffer.patch` | only the head register's load follows `pix_out_ready`, in five copies | `pix_out_ready` port path (-0.50 ns on the release 1.0 layout at 7.5 ns) |
| `inverse.patch` | both outcomes of the last step pass the inverse transform, selected ahead of P17 | worst path of the first grade placements |
| `entry_test.patch` | step 0's limit tests as one carry-save sum | step 0, -0.16 ns at global placement |
| `knee_state.patch` | the knee formed from the state register | knee unit, -0.27 ns at global placement |
| `rebuffer.patch` | strings of rebuffer cells removed after the tree's repair, and the repair run again | a 45-cell string failed at global route |
| `global_route.patch` | every net routed again ahead of the design repair after global route | the repair left a net one pin short (RSZ-0074) |
| `clock_leaves.patch` | the clock ECO after routing delays a leaf's registers alone where its tree buffer drives more, from 0.24 ns before the latest register, and delays SRAM clock buffers more than 0.55 ns ahead of the register mean | register spread 0.403 ns on g133-route-5, from leaves delayed twice (`runs/grade-3.rst`) |

Release 2.0 was built by rebuild-9, `make signoff HLR_RUN=rebuild-9
SIGNOFF_ARGS=--record` on a clean checkout of commit 9caaa79 (grade flow
g133-route-8, sign-off g133-2), which gave `SIGNOFF PASS ijssel_hlr_133: 31
passed`, and every project check passed on the grade's database, so the
grade is **signed off**. `signoff run signoff/ijssel_hlr_133.toml --release`
on the same build (release-4) gave `SIGNOFF PASS ijssel_hlr_133: 32
passed`. The earlier release run rebuild-7 (commit 2ca8f61, g133-1) passed
sign-off but missed the clock plan in the project's clock report.
The targets and the results are listed below.

| Target | Release 2.0 | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner, maximum RC | 7.5 ns | +0.319 ns worst slack, both modes | g133-2 |
| Hold at fast corner, minimum RC | met | +0.040 ns worst slack, both modes | g133-2 |
| AXI clock | 15.0 ns, timed with `clk` | `axi_clk` registers 0.013 ns before `clk` registers (slow), 0.027 ns after (fast) | g133-route-8, `make grade-clock-report` |
| Port budgets | 3.3, 3.8, 4.2, 4.6 and 7.5 ns against the mean clock arrival | met (sign-off `slack`, `clocks`) | g133-2 |
| Function | release 1.1's, bit-exact | 12 bench runs pass on RTL, gate simulation passes, 4 of 4 planted faults caught | g133-2 |
| Throughput, latency | 1 pixel per cycle, 22 cycles constant | 1.0, 22 | g133-2 |
| Top module, ports, outline, pins, pin order | identical to release 1.0 | `[frozen]` ports, pins, pin order, outline: 0 changes | g133-2 |
| Supply pins | TopMetal1 straps of release 1.0 | 47 VDD and 49 VSS TopMetal1 shapes, equal to release 1.0's | g133-route-8, `make grade-supply-pins` |
| Starting utilization | at most 56% (release 1.0: 53.07%) | 54.56% | g133-route-8, `make grade-utilization` |
| Cells, die area | at most 60,000; at most 2,040,000 um2 | 46,978 after synthesis; 2,034,719 um2 | g133-2 |
| Layers, DRC, LVS | signals on Metal1 to Metal5, clean, no waiver | 0 router violations, 0 DRC violations (SRAMs as black boxes), LVS passed | g133-2 |
| Static IR drop | 3% per rail | 0.33% at 98.0 mW on the workload run | g133-2 |
| Stall paths | met at both corners, no exception | 548 endpoints, worst setup +2.593 ns (slow), worst hold +0.191 ns (fast), sign-off extraction | g133-route-8, `runs/grade-3-stall-paths.txt` |
| Clock tree | registers within 0.3 ns, SRAM pins 0.3 to 0.6 ns early, `axi_clk` within 0.15 ns | register spread 0.269 ns (slow) and 0.114 ns (fast); SRAM pins 0.430 to 0.543 ns early (0.485 ns on the mean); `axi_clk` within 0.027 ns | g133-route-8, `make grade-clock-report` |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.0% lines, 97.0% branches; 28 of 30, 15 of 20 | g133-2 |

The survivors are those of release 1.1 (`runs/mutants-2.rst`) less the step 0
accumulator bit, which the bisection patch removed. The RTL comparison proves
17,719 of 17,722 compare points, the other three (bit 25 of `p21_product` in
each encoder lane) resting on 20,000 random cycles, as in release 1.1. The
power is above the plan's estimate of about 87 mW. The records are
`runs/grade-1.rst` (the placements that judged each patch),
`runs/grade-2.rst` (the release runs up to rebuild-7) and `runs/grade-3.rst`
(the clock ECO and the release run rebuild-9).

![Routed layout of the grade, run g133-route-8](runs/grade-3.png)

`signoff/ijssel_hlr_133.toml` signs it off with the locked
`signoff/ijssel_hlr_133.limits.toml`, the release 1.0 database as the
`[frozen]` start for ports, pins, pin order and outline, and the four planted
faults of release 1.1 (`tests/cases/g133_faults/`).

## Release 1.2

Release 1.2 is release 1.1 built again for lower power, at the same clocks:
`clk` at 8.333 ns and `axi_clk` at 16.667 ns, release 1.1's function, 22
cycles of latency at one pixel per cycle, and release 1.0's top module,
ports, outline, signal pins and TopMetal1 supply straps, so that it takes
release 1.0's place in the chip's floorplan. Its goal is at most 60 mW on
the bench's workload run at the typical corner, where release 1.1 takes
78.5 mW. The breakdown of release 1.1 (`runs/power-1.rst`) put 36.4 mW in
the clock network, 32.4 mW of it in sg13g2_buf_16 tree buffers, and 27.6 mW
in the registers, which were clocked in every cycle with or without a
pixel. The changes are described in the specification's text for the
release (sections 5.1 and 12 of the copy), the reviews of the plan and of
the RTL patch in `doc/design_review.rst`, section 8, and what differs for
the chip in `doc/integration.rst`, section 13.

Release 1.2 is built like release 2.0: `make lp-gds` writes `build/lp/src`,
a copy of the repository with `eco/pass_done_w1c.patch` and the patches of
`lp/series` applied, and runs synthesis, the flow, the views (`make
lp-handoff`) and the project checks (`make lp-*`) in that copy. The copy is
made by `scripts/copy_source.sh` with the make targets of `flow/copy.mk`,
which the grade uses too. The patches are:

| Patch | Change | Reason |
|---|---|---|
| `grade/pins.patch` | every signal pin from `grade/release_pins.txt`, fixed before placement | drop-in pins, as in release 2.0 |
| `lp/clock_enable.patch` | a stage's data clock gate opens only when `advance` is high and a valid pixel enters it (64 gates, 2,683 flip-flops); the knee unit's pass datapath (515 flip-flops) is gated outside its pass by ten new gates | idle cycles, 40.5% of the workload run, clocked every register |
| `grade/clock_leaves.patch` | the clock ECO after routing delays a leaf's registers alone where its tree buffer drives more, and delays SRAM clock buffers that are too early | leaves delayed twice on lp-route-1 (register spread 0.341 ns), as on the grade |
| `lp/clock_tree.patch` | tree buffers sized after the tree: sg13g2_buf_8 above the leaves, each leaf the smallest buffer that meets 150 ps at the slow corner, a net slowed by the later edits sized up again; late clock gates take an earlier tree net; the ECO counts 0.11 ns a chain cell and sizes its SRAM chains | tree power (`runs/lp-1.rst`), late gates and short chains on lp-route-2 (`runs/lp-2.rst`) |
| `lp/route_rules.patch` | slew and capacitance repaired on the routed design's extraction before the timing ECO | SRAM pin misses on lp-route-1 and lp-route-2 |

The power of the runs so far is listed below, from sign-off's power check on
the routed database of each run at the typical corner on the workload run.

| Run | Commit | Patches | Clock mW | Registers mW | SRAM mW | Logic mW | Total mW |
|---|---|---|---|---|---|---|---|
| eco1-9 (release 1.1) | 9caaa79 | none | 36.39 | 27.60 | 7.90 | 6.65 | 78.53 |
| lp-route-1 | 99cbd48 | tree sizing | 17.15 | 27.20 | 7.90 | 6.71 | 58.96 |
| lp-route-2 | 56ed7d9 | and clock enables | 17.21 | 20.06 | 7.90 | 6.02 | 51.18 |
| lp-route-3 | dfc1e95 | and late gates, slew repair | 15.60 | 20.01 | 7.90 | 6.04 | 49.55 |
| lp-route-4 | 1ca6b2e | and SRAM clock chains | 15.61 | 20.01 | 7.90 | 6.05 | 49.56 |
| lp-route-6 (release run) | 9e2016c | the same, rebuilt from a clean checkout | 15.61 | 20.01 | 7.90 | 6.04 | 49.56 |

![Routed layout of release 1.2, run lp-route-4](runs/lp-3.png)

The picture shows lp-route-4, whose `6_final.odb` is byte-identical to that
of the release run's lp-route-6, drawn as the picture at the top.

The targets and the results are listed below. They come from the release
run rebuild-10 on commit 9e2016c (`runs/lp-4.rst`): its release 1.2 build
lp-route-6, its sign-off lp-signoff-2, its project checks, and release-5,
`signoff run signoff/ijssel_hlr_lp.toml --release` on the same build. Each
figure equals that of lp-signoff-1 on lp-route-4 (`runs/lp-3.rst`), whose
database is the same byte for byte.

| Target | Release 1.2 | Measured | Source |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` on `ijssel_hlr_lp`, and under `--release` | `SIGNOFF PASS ijssel_hlr_lp: 30 passed`; `--release`: 32 passed | lp-signoff-2, release-5 |
| Power on the workload run | at most 60 mW | 49.56 mW | lp-signoff-2 |
| Core clock, setup at slow corner | 8.333 ns | +0.097 ns worst slack (a `clk` to `axi_clk` path) | lp-signoff-2 |
| Hold at fast corner | met | +0.035 ns worst slack | lp-signoff-2 |
| Port budgets | 3.3, 3.8, 4.2, 4.6 and 7.5 ns against the mean clock arrival | met (sign-off `slack`, `clocks`) | lp-signoff-2 |
| Function | release 1.1's, bit-exact, four planted faults caught | 16 of 16 bench items on RTL, gate simulation 24 of 24, RTL against netlist proved but for 3 of 16,720 points (random cycles), 4 of 4 faults caught | lp-signoff-2 |
| Throughput, latency | 1 pixel per cycle, 22 cycles | 1.0, 22 | lp-signoff-2 |
| Top module, ports, outline, pins, pin order | identical to release 1.0 | `[frozen]` 4 of 4 items passed | lp-signoff-2 |
| Supply pins | TopMetal1 straps of release 1.0 | 47 VDD and 49 VSS shapes, equal | rebuild-10, `make lp-supply-pins` |
| Starting utilization | at most 56% | 53.01% | rebuild-10, `make lp-utilization` |
| Cells, die area, layers, DRC, LVS | at most 60,000; at most 2,040,000 um2; Metal1 to Metal5; clean | 45,472 after synthesis; 2,034,719 um2; DRC and LVS passed | lp-signoff-2 |
| Static IR drop | 3% per rail | 0.32% (VDD), 0.30% (VSS) | lp-signoff-2 |
| Clock tree | registers within 0.3 ns, SRAM pins 0.3 to 0.6 ns early, `axi_clk` within 0.15 ns, clock-pin slew within 150 ps at typical | registers 0.272 ns (slow) and 0.110 ns (fast); SRAM pins 0.319 to 0.536 ns early; `axi_clk` within 0.043 ns; clock-pin slew 99.4 ps at typical | rebuild-10, `make lp-clock-report`; slew from lp-signoff-2 |
| Stall paths | met at both corners, every clock gate enable included | 516 endpoints (73 gate enables), worst setup +2.179 ns, worst hold +0.126 ns | rebuild-10, `make lp-stall-paths` (`runs/lp-4-stall-paths.txt`) |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 97.99% lines, 95.95% branches; 28 of 30, 15 of 20 | lp-signoff-2; survivors in `runs/mutants-3.rst` |

`scripts/power_breakdown.py` writes the breakdown tables of a sign-off power
run from its instance table, and `scripts/power_estimate.tcl` estimates the
power of a database before routing from sign-off's gate simulation of its
netlist. Both make records and judge nothing.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's self-test, checks that the committed cases equal what the generator
writes, runs `signoff run signoff/ijssel_hlr.toml --only lock,design,bench,coverage,mutants`
and the same on release 1.1's patched copy (`signoff/ijssel_hlr_eco1.toml`),
runs the four-state reset check (`scripts/reset_xcheck.sh`) and shows it
failing on its bad input, takes the flow through global placement, runs
`signoff run --early` on the placed database, and holds the placed design to
the floorplan and scan targets (`scripts/check_floorplan.py`, also shown
failing on its bad input). For the 7.5 ns grade and for release 1.2 it runs the
same sign-off groups on `signoff/ijssel_hlr_133.toml` and
`signoff/ijssel_hlr_lp.toml`, each copy's flow through global placement
(beside the release's steps), `signoff run --early` on it, and the floorplan
check with the 56% ceiling and its bad inputs. `.ci/run` on a clean clone of
commit 9e2016c with an empty `HOME`, on an idle 15-core machine at the
default thread counts, passed all 20 steps in 921 s (15 minutes); CI's own
run of the same commit took 1,446 s.

| Command | What it does |
|---|---|
| `make ci` | The CI run described above |
| `make bench` | RTL bench through `signoff --only lock,design,bench` |
| `make cases` | Regenerates `tests/cases/` from `model/make_cases.py` |
| `make global_place` | Synthesis, floorplan, scan replacement, power grid, pins and global placement |
| `make gds` | The whole flow to GDS, with the timing ECO after detailed routing and the final timing of both modes at the sign-off corners (`make corners`) |
| `make signoff` | Release 1.0 from the checkout to GDS (its `6_final.odb` checked against `runs/release-1.0-odb.sha256`), the release 1.1 ECO on it, the 7.5 ns grade in its copy beside them (its `6_final.odb` checked against `runs/release-2.0-odb.sha256`), release 1.2 in its copy once the release flow has ended, the hand-off views of all four, the four sign-off runs and every project check on the four databases with its bad input; summary in `build/signoff/summary.txt` (`FLOW_CORES` 8, `GRADE_CORES` 7 and `LP_CORES` 8; `HLR_RUN` names the run, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`); 3 hours 6 minutes on a 15-core, 47 GB machine in rebuild-10 |
| `make grade-gds`, `make grade-handoff` | Release 2.0: the copy in `build/g133/src` and its flow to GDS, and its views in `build/g133/handoff`; `make grade-place` stops after global placement, and `make grade-*` runs each project check in the copy |
| `make lp-gds`, `make lp-handoff` | Release 1.2: the copy in `build/lp/src` and its flow to GDS, and its views in `build/lp/handoff`; `make lp-place` stops after global placement, and `make lp-*` runs each project check in the copy |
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
insertion delay, the stall path report, the floorplan and scan check, and
for the grade and release 1.2 a comparison of the abstract's supply pins with release 1.0's,
since sign-off's `[frozen]` pins check covers signal pins only. The build folder `build/` is not part of the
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
| `grade/` | Release 2.0: the copy's patches in order (`series`), its make targets and its pin list from release 1.0 |
| `lp/` | Release 1.2: the copy's patches in order (`series`) and its make targets; the copy itself is made by `scripts/copy_source.sh` with the targets of `flow/copy.mk`, shared with the grade |
| `signoff/` | Sign-off configuration, the locked limits and the open items (`pending`) |
| `runs/` | Run table, run records and layout pictures |
