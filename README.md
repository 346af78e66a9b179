# ijssel-hlr

ijssel-hlr is a hue-preserving adaptive highlight rolloff engine for the video
path of a 1080p30 broadcast camera head, built as one flat hard macro
(`ijssel_hlr`) on IHP SG13G2 at 120 MHz. It takes 3 x 16-bit linear RGB at one
pixel per clock and returns 3 x 12-bit encoded RGB. Intensity above an
adaptive per-region knee is compressed, both chroma axes take one factor so hue
holds, and a bisection finds the largest chroma scale at which every encoded
channel stays inside its code range. Curves are loaded over AXI4-Lite. Seven
SRAMs hold the statistics, the knee table and the curves.

![Routed layout, run route-18](runs/route-18.png)

The picture shows the routed design of run route-18, release 1.0 as built
by the release run, without its fill: the SRAMs at the core edges with their
pins facing the logic and the rows of antenna diodes along those edges, the
logic in blue, the clock tree and its padding in green, and the pins on
their sides.

## Status

All four releases are built with an antenna diode beside each SRAM input
and beside each gate that an SRAM output drives (the specification's section
10.6), on the RTL of commit c0eb1bf, which carries two repairs
(`runs/repair-1.rst`): release 1.0, its ECO release 1.1, release 1.2 for
power and release 2.0, the 7.5 ns grade. All four are **signed off**.

The databases below were first built by the release run rebuild-12
(`runs/antenna-1.rst`, in two passes, the second from the clock trees of
the first) and, for release 1.1, by eco1-19 (`runs/eco1-19.rst`), whose ECO
routing holds every other net with its wire rectangles. The release run
rebuild-13 (`runs/rebuild-13.rst`), `make signoff HLR_RUN=rebuild-13
SIGNOFF_ARGS=--record FLOW_CORES=8 GRADE_CORES=7 LP_CORES=8` on a clean
clone of f7d4583 with an empty build folder, built all four again byte for
byte (SHA-256 of each `6_final.odb`) in 2 hours 55 minutes. Its sign-off
runs signoff-16, eco1-20, lp-signoff-6 and g133-6 gave the results and
figures below, as did those named in the table, and all 59 steps of its
summary passed.

| Release | Database | Sign-off | Result | Setup | Hold |
|---|---|---|---|---|---|
| 1.0 | route-18 | signoff-15 | `SIGNOFF PASS ijssel_hlr: 29 passed` | +0.414 ns | +0.050 ns |
| 1.1 | eco1-19 | eco1-19 | `SIGNOFF PASS ijssel_hlr_eco1: 31 passed` | +0.414 ns | +0.050 ns |
| 1.2 (power) | lp-route-10 | lp-signoff-5 | `SIGNOFF PASS ijssel_hlr_lp: 31 passed` | +0.447 ns | +0.067 ns |
| 2.0 (7.5 ns) | g133-route-18 | g133-5 | `SIGNOFF PASS ijssel_hlr_133: 31 passed` | +0.244 ns | +0.042 ns |

Every project check of `make signoff` passed on the four databases in
rebuild-13 (33 steps on releases 1.0, 1.1 and 1.2, 11 on release 2.0),
those on bad inputs by seeing their check fail. The kit's antenna deck,
made stricter so that a driver or diode counts only from the metal that
joins it, was run by hand on the GDS of each release: it found no fault on
route-18, eco1-19, g133-route-18 and lp-route-10, and 612 on route-17's GDS
with every diode taken out (`runs/antenna-1.rst`, `runs/eco1-19.rst`).
rebuild-13's GDS files differ from those only in their time stamps. Sign-off
does not run that deck, and no project check does.

`runs/release-1.0-odb.sha256` and `runs/release-2.0-odb.sha256` record
route-18 and g133-route-18, built at 8 and 7 threads; rebuild-13's
`release_db` and `grade_db` steps passed against them. The `--release` run
of release 1.2 on lp-route-10 (release-6) gave `SIGNOFF PASS ijssel_hlr_lp:
32 passed`; no `--release` run was made on the other releases.

Listed as weaknesses: the delay chains that the clock ECO after routing
adds to the tree of release 1.2, which the plan wanted few of; the small
hold margins (+0.050 ns on release 1.0, +0.042 ns on release 2.0); no
bench frame with `CTRL.PASS_EN` clear; and `tests/cases/gamut`, which the
bench streams only as the first three frames of `tests/cases/knee_round`,
because sign-off allows twelve bench runs. From global routing on, the
SRAMs' keep-outs are soft, so repair buffers may stand in them.

All four releases contain the two RTL repairs of commit 0fa83bd.
The frame-store pass-through's valid stages have no reset, so the chip's bus passes every
word in a core reset too, and the knee ceiling is Yb + rnd(Mb, 1). The
locked frame-store check fails in every bench run on the RTL before the
repair, and the case `tests/cases/knee_round`, which the gamut run reads,
fails it with 128 pixel mismatches. Release 1.0 fixes every signal pin at
its first layout's position (`grade/release_pins.txt`), so that each build
stays a drop-in for the chip's floorplan, as releases 1.2 and 2.0 do.

ijssel_hlr is one flat level: there is no hierarchy of hardened blocks, so no
flat timing across levels is run, and sign-off's `levels` check has nothing
to judge.

Since the RTL freeze, the RTL has changed twice. Sign-off of route-5 missed
setup by 0.459 ns on the register read multiplexer, evaluated in one `clk`
period after an `axi_clk` launch, so the register block registers the AXI
request on `clk` before it decodes it (commit c7fba03, design review in
`doc/design_review.rst`, section 5), and a register access answers one
`axi_clk` cycle later. The outline was held at its RTL-freeze size. The
second change is the pair of repairs above.

## Release 1.0

Release 1.0 is the design that `make gds` builds from the committed RTL,
constraints and flow. Its release database is route-18 of rebuild-12, whose
sign-off run signoff-15 wrote the figures in `runs/signoff.csv`. The
hand-off views are those that `make handoff` writes to `build/handoff`
(`doc/integration.rst`).

The targets and the results of the release run are listed below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner, maximum RC | 8.333 ns | +0.414 ns worst slack, both modes | signoff-15 |
| Hold at fast corner, minimum RC | met | +0.050 ns worst slack, both modes | signoff-15 |
| AXI clock | 16.667 ns, timed with `clk` | `axi_clk` registers 0.027 ns after `clk` (slow), 0.032 ns after (fast) | route-18, `scripts/clock_report.sh` |
| Throughput | 1 pixel per cycle | 1.0 (`bench_pixels_per_cycle`) | signoff-15 |
| Pixel latency | at most 22 + BISECT_STEPS = 28 cycles | 22, constant | signoff-15 |
| Bisection depth | 6 to 10 steps | 6 | `rtl/hlr_pkg.sv` |
| Cells | ceiling 60,000, planned 30,000 | 45,446 after synthesis | signoff-15 |
| Utilization at start of placement | 53% | 53.02% | route-18, `scripts/utilization.py` |
| Outline | rectangle, 1.3:1, die at most 2,040,000 um2 | core 1607.04 x 1236.06 um, die 1626.24 x 1251.18 um (2,034,719 um2) | signoff-15 |
| Signal pins | those of the first layout | every pin from `grade/release_pins.txt`, fixed | route-18, `make grade-pins` |
| Routing, DRC, LVS | clean, no waiver | 0 router violations, no opens or shorts, 0 DRC violations with the kit's deck and its extra rules (SRAMs as black boxes), LVS passed | signoff-15 |
| Static IR drop | 3% per rail | 0.36% (VDD) and 0.33% (VSS) at 79.0 mW on the workload run | signoff-15 |
| Clock tree | registers within 0.3 ns, SRAM pins 0.3 to 0.6 ns early, axi_clk within 0.15 ns | spread 0.264 ns (slow) and 0.120 ns (fast), SRAM pins 0.415 to 0.523 ns early (0.463 ns on the mean), axi_clk 0.032 ns | route-18, `scripts/clock_report.sh` |
| Stall paths at both corners | positive slack, no exception | 514 endpoints, worst setup +2.557 ns (slow), worst hold +0.160 ns (fast), sign-off extraction | route-18, `runs/antenna-1-stall-paths.txt` |
| Three 128 x 96 frames under random backpressure | bit-exact | bit-exact on RTL and on the synthesized and final netlists, with long stalls (`backpressure_long`) and near-constant toggling (`backpressure_toggle`) | signoff-15 bench and gatesim |
| Coverage | 90% lines and branches | 97.95% lines, 95.84% branches | signoff-15 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | signoff-15 |
| Scan shift | every chain shifts | 8 chains (7 of 716 or 717 flip-flops on `clk`, 1 of 102 on `axi_clk`) shift exactly | route-18, `scripts/scan_shift.sh` |

The flow's own final timing at the sign-off corners (`make corners`) read
+0.414 ns of setup and +0.050 ns of hold on route-18. The mutant survivors change state inside the block and nothing at
its ports. The bench may not reach inside the design, so they stand with
their reasons in `runs/mutants-2.rst`.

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
database (4 cells added, 2 removed, none moved), routes the changed nets with every other net held,
releasing the held neighbours that block the new wires, and writes GDS and
the corner reports. `signoff/ijssel_hlr_eco1.toml` signs it off against the
patched netlist and RTL, with the release database as its `[frozen]` start,
goals on the ECO's figures and four planted faults that the bench must
catch. `make eco-handoff` writes its views to `build/handoff-eco1`.

![Cells and wires of the ECO, run eco1-19](runs/eco1-19.png)

The picture (`make eco-picture`, eco1-19) shows the area from (530, 600) to
(770, 735) um: the four new cells in red and the wires routed again by
layer (Metal2 blue, Metal3 green, Metal4 orange, Metal5 violet).

Release 1.1 on route-18 is eco1-19, signed off by `SIGNOFF PASS
ijssel_hlr_eco1: 31 passed` with +0.414 ns of setup, +0.050 ns of hold and
79.04 mW, the figures of release 1.0 on route-18 (`runs/eco1-19.rst`). Its
ECO adds 4 cells and removes 2. The routing step holds each other net as
fixed shapes, the rectangles of its wire (minimum-area patches) included;
its first pass ended with 5 violations beside held neighbours, and its
second, with the 3 neighbours that the router named routed again, with
none.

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
| `bisect.patch` | each bisection step registers its decision with both outcomes, in copies of at most 8 loads | decision fan-out, finding G1 |
| `output_buffer.patch` | only the head register's load follows `pix_out_ready`, in five copies | `pix_out_ready` port path (-0.50 ns on the release 1.0 layout at 7.5 ns) |
| `inverse.patch` | both outcomes of the last step pass the inverse transform, selected ahead of P17 | worst path of the first grade placements |
| `entry_test.patch` | step 0's limit tests as one carry-save sum | step 0, -0.16 ns at global placement |
| `knee_state.patch` | the knee formed from the state register | knee unit, -0.27 ns at global placement |
| `rebuffer.patch` | strings of rebuffer cells removed after the tree's repair, and the repair run again | a 45-cell string failed at global route |
| `global_route.patch` | every net routed again ahead of the design repair after global route; after detailed route, the design rules repaired on the extracted parasitics instead of global routes | the repair left a net one pin short (RSZ-0074); after routing the repair on global routes stopped on RSZ-0074 on g133-route-14 and, with every net routed again first, on g133-route-15 |
| `rebuffer_route.patch` | strings of rebuffer cells from the repair at global route removed, the nets routed again and the repair run again, in a make step of its own between global and detailed route (`flow/grt_strings.tcl`), two rounds of one session each | a 42-cell string before an upsampler register, -0.082 ns on g133-route-10; as a hook of the detailed route it left estimated parasitics that stopped the timing ECO after routing (EST-0104, g133-route-13); a second round in the same session crashed the router in `remove_buffers` (signal 11, g133-route-17) |

Release 2.0 is g133-route-18 of the release run rebuild-12 (`runs/antenna-1.rst`), and it is **signed off**:
`signoff run signoff/ijssel_hlr_133.toml -j 7 --record` (g133-5) gave
`SIGNOFF PASS ijssel_hlr_133: 31 passed`. The targets and the results are
listed below.

| Target | Release 2.0 | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner, maximum RC | 7.5 ns | +0.244 ns worst slack, both modes | g133-5 |
| Hold at fast corner, minimum RC | met | +0.042 ns worst slack, both modes | g133-5 |
| AXI clock | 15.0 ns, timed with `clk` | `axi_clk` registers 0.009 ns after `clk` registers (slow), 0.038 ns after (fast) | g133-route-18, `make grade-clock-report` |
| Port budgets | 3.3, 3.8, 4.2, 4.6 and 7.5 ns against the mean clock arrival | met (sign-off `slack`, `clocks`) | g133-5 |
| Function | release 1.1's, bit-exact | 16 of 16 bench items pass on RTL, gate simulation 24 of 24, 4 of 4 planted faults caught | g133-5 |
| Throughput, latency | 1 pixel per cycle, 22 cycles constant | 1.0, 22 | g133-5 |
| Top module, ports, outline, pins, pin order | identical to release 1.0 | `[frozen]` ports, pins, pin order, outline: 0 changes against route-18 | g133-5 |
| Supply pins | TopMetal1 straps of release 1.0 | 47 VDD and 49 VSS TopMetal1 shapes, equal to release 1.0's | g133-route-18, `make grade-supply-pins` |
| Starting utilization | at most 56% (release 1.0: 53.02%) | 54.57% | g133-route-18, `make grade-utilization` |
| Cells, die area | at most 60,000; at most 2,040,000 um2 | 46,944 after synthesis; 2,034,719 um2 | g133-5 |
| Layers, DRC, LVS | signals on Metal1 to Metal5, clean, no waiver | 0 router violations, 0 DRC violations with the kit's deck and its extra rules (SRAMs as black boxes), LVS passed | g133-5 |
| Static IR drop | 3% per rail | 0.38% (VDD) and 0.36% (VSS) at 94.3 mW on the workload run | g133-5 |
| Stall paths | met at both corners, no exception | 548 endpoints, worst setup +1.155 ns (slow), worst hold +0.175 ns (fast), sign-off extraction | g133-route-18, `make grade-stall-paths` |
| Clock tree | registers within 0.3 ns, SRAM pins 0.3 to 0.6 ns early, `axi_clk` within 0.15 ns | register spread 0.257 ns (slow) and 0.113 ns (fast); SRAM pins 0.391 to 0.460 ns early (0.421 ns on the mean); `axi_clk` within 0.038 ns | g133-route-18, `make grade-clock-report` |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.0% lines, 97.0% branches; 28 of 30, 15 of 20 | g133-5 |

The survivors are those of release 1.1 (`runs/mutants-2.rst`) less the step 0
accumulator bit, which the bisection patch removed. The comparison of the
routed netlist with the RTL proves 5,454 of 5,457 registers' next states and
every output; the other three rest on 64 random runs of 20,000 cycles with no
difference. The worst hold, +0.042 ns at the fast corner, is on the path from
the knee unit's gain saturation register into the knee table SRAM's write
data. The power is above the plan's estimate of about 87
mW. The records are `runs/grade-1.rst` (the placements that judged each
patch), `runs/grade-2.rst` (the release runs up to rebuild-7),
`runs/grade-3.rst` (the clock ECO and the release run rebuild-9) and
`runs/repair-2.rst` (the grade on the repaired RTL).

![Routed layout of the grade, run g133-route-18](runs/grade-6.png)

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
| `lp/clock_enable.patch` | a stage's data clock gate opens only when `advance` is high and a valid pixel enters it (64 gates, 2,683 flip-flops); the knee unit's pass datapath (515 flip-flops) is gated outside its pass by ten new gates | idle cycles, 40.5% of the workload run, clocked every register |
| `lp/clock_tree.patch` | tree buffers sized after the tree: sg13g2_buf_8 above the leaves, each leaf the smallest buffer that meets 150 ps at the slow corner, a net slowed by the later edits sized up again; late clock gates take an earlier tree net; the ECO counts 0.11 ns a chain cell and sizes its SRAM chains | tree power (`runs/lp-1.rst`), late gates and short chains on lp-route-2 (`runs/lp-2.rst`) |
| `lp/route_rules.patch` | slew and capacitance repaired on the routed design's extraction before the timing ECO | SRAM pin misses on lp-route-1 and lp-route-2 |
| `lp/sram_late.patch` | an SRAM clock buffer less than 0.35 ns ahead of the register mean takes the tree net one level up in the ECO after routing | `u_stats.u_bank1` clock 0.284 ns ahead on lp-route-7 (`runs/repair-1.rst`) |

The power of the runs so far is listed below, from sign-off's power check on
the routed database of each run at the typical corner on the workload run.

| Run | Commit | Patches | Clock mW | Registers mW | SRAM mW | Logic mW | Total mW |
|---|---|---|---|---|---|---|---|
| eco1-9 (release 1.1) | 9caaa79 | none | 36.39 | 27.60 | 7.90 | 6.65 | 78.53 |
| lp-route-1 | 99cbd48 | tree sizing | 17.15 | 27.20 | 7.90 | 6.71 | 58.96 |
| lp-route-2 | 56ed7d9 | and clock enables | 17.21 | 20.06 | 7.90 | 6.02 | 51.18 |
| lp-route-3 | dfc1e95 | and late gates, slew repair | 15.60 | 20.01 | 7.90 | 6.04 | 49.55 |
| lp-route-4 | 1ca6b2e | and SRAM clock chains | 15.61 | 20.01 | 7.90 | 6.05 | 49.56 |
| lp-route-6 | 9e2016c | the same, rebuilt from a clean checkout | 15.61 | 20.01 | 7.90 | 6.04 | 49.56 |
| lp-route-8 (release run) | 08eeb07 | the same on the repaired RTL, and late SRAM clocks | 14.39 | 19.98 | 7.90 | 5.92 | 48.18 |
| lp-route-10 (release run) | d5c8fb3 | the same with the antenna diodes at the SRAMs | 14.42 | 19.98 | 7.90 | 5.92 | 48.21 |

![Routed layout of release 1.2, run lp-route-10](runs/lp-6.png)

The targets and the results are listed below. They come from the release
run rebuild-12 (`runs/antenna-1.rst`): its release 1.2 build lp-route-10,
its sign-off lp-signoff-5 and its project checks. The `--release` run on
lp-route-10 (release-6, `signoff run signoff/ijssel_hlr_lp.toml --release
-j 4`) gave `SIGNOFF PASS ijssel_hlr_lp: 32 passed`; at the release bars
it ran DRC without the kit's extra rules, which lp-signoff-5 ran.

| Target | Release 1.2 | Measured | Source |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` on `ijssel_hlr_lp` | `SIGNOFF PASS ijssel_hlr_lp: 31 passed` | lp-signoff-5 |
| Power on the workload run | at most 60 mW | 48.21 mW | lp-signoff-5 |
| Core clock, setup at slow corner | 8.333 ns | +0.447 ns worst slack | lp-signoff-5 |
| Hold at fast corner | met | +0.067 ns worst slack | lp-signoff-5 |
| Port budgets | 3.3, 3.8, 4.2, 4.6 and 7.5 ns against the mean clock arrival | met (sign-off `slack`, `clocks`) | lp-signoff-5 |
| Function | release 1.1's, bit-exact, four planted faults caught | 16 of 16 bench items on RTL, gate simulation 24 of 24, RTL against netlist passed (`equiv`, `rtl`), 4 of 4 faults caught | lp-signoff-5 |
| Throughput, latency | 1 pixel per cycle, 22 cycles | 1.0, 22 | lp-signoff-5 |
| Top module, ports, outline, pins, pin order | identical to release 1.0 | `[frozen]` 4 of 4 items passed against route-18 | lp-signoff-5 |
| Supply pins | TopMetal1 straps of release 1.0 | 47 VDD and 49 VSS shapes, equal | rebuild-12, `make lp-supply-pins` |
| Starting utilization | at most 56% | 53.04% | rebuild-12, `make lp-utilization` |
| Cells, die area, layers, DRC, LVS | at most 60,000; at most 2,040,000 um2; Metal1 to Metal5; clean | 45,602 after synthesis; 2,034,719 um2; DRC (with the kit's extra rules) and LVS passed | lp-signoff-5 |
| Static IR drop | 3% per rail | 0.38% (VDD), 0.34% (VSS) | lp-signoff-5 |
| Clock tree | registers within 0.3 ns, SRAM pins 0.3 to 0.6 ns early, `axi_clk` within 0.15 ns, clock-pin slew within 150 ps at typical | registers 0.267 ns (slow) and 0.113 ns (fast); SRAM pins 0.416 to 0.526 ns early; `axi_clk` within 0.052 ns; clock-pin slew 103.0 ps at typical | rebuild-12, `make lp-clock-report`; slew from lp-signoff-5 |
| Stall paths | met at both corners, every clock gate enable included | 516 endpoints, worst setup +2.454 ns, worst hold +0.094 ns | rebuild-12, `make lp-stall-paths` |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 97.98% lines, 95.94% branches; 28 of 30, 15 of 20 | lp-signoff-5; survivors in `runs/mutants-3.rst` |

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
| `make signoff` | Release 1.0 from the checkout to GDS (its `6_final.odb` checked against `runs/release-1.0-odb.sha256`), the release 1.1 ECO on it, the 7.5 ns grade in its copy beside them (its `6_final.odb` checked against `runs/release-2.0-odb.sha256`), release 1.2 in its copy once the release flow has ended, the hand-off views of all four, the four sign-off runs and every project check on the four databases with its bad input; summary in `build/signoff/summary.txt` (`FLOW_CORES` 8, `GRADE_CORES` 7 and `LP_CORES` 8; `HLR_RUN` names the run, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`); 2 hours 55 minutes on a 15-core, 47 GB machine in rebuild-13 |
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

Files that no layout reads any longer stay in the tree, outside the build
and CI, with the commit whose build applied them:

| File | Applied at | Now |
|---|---|---|
| `grade/clock_leaves.patch`, `grade/clock_leaves_text.patch` | 6d5211e, both in `grade/series`, the first in `lp/series` too | folded into `flow/route_post.tcl` and the specification (ccfdfec) |
| `grade/pins.patch` | ccfdfec, in `grade/series` and `lp/series` | every release fixes its pins by `grade/pins.tcl` (d200d69) |
| `flow/pins.tcl` | ccfdfec, as release 1.0's `PRE_IO_PLACEMENT_TCL` | replaced by `grade/pins.tcl` (d200d69) |
