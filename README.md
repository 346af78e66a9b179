# ijssel-hlr

ijssel-hlr is a hue-preserving adaptive highlight rolloff engine for the video
path of a 1080p30 broadcast camera head, built as one flat hard macro
(`ijssel_hlr`) on IHP SG13G2 at 120 MHz. It takes 3 x 16-bit linear RGB at one
pixel per clock and returns 3 x 12-bit encoded RGB. Intensity above an
adaptive per-region knee is compressed, both chroma axes take one factor so hue
holds, and a bisection finds the largest chroma scale at which every encoded
channel stays inside its code range. Curves are loaded over AXI4-Lite. Seven
SRAMs hold the statistics, the knee table and the curves.

![Routed layout, run route-5](runs/route-5.png)

The picture shows the routed design of run route-5 (the `make signoff` run of
commit d6b60ca) without its fill: the SRAMs at the core edges with their pins
facing the logic, the logic in blue, the clock tree and its padding in green,
and the pins on their sides.

## Status

The design is **not signed off**. The last full run, `make signoff` on a clean
checkout of commit d6b60ca (runs route-5 and signoff-3), built every stage to
GDS and the hand-off views, and the sign-off command (run again by hand on
that build, see `runs/route-5.rst`) passed 28 checks and failed only slack: a setup miss of 0.459 ns on 13 `axi_clk` to `clk` paths through the
register read multiplexer, and a hold miss of 0.085 ns on 6 `clk` to
`axi_clk` paths at the fast corner. The project's checks passed, and each
failed on its bad input, except the clock report, whose `clk` registers
spread over 0.489 ns against a target of 0.3. These misses stand in
`signoff/pending` with their causes.

RTL is frozen at the RTL of commit 451ba92, which d6b60ca still holds, with
`BISECT_STEPS` = 6. Synthesis keeps every register (45,570 cells, 36,564
without buffers and ties, 5,113 registers). The floorplan derived from that
netlist has a core of 1607.0 x 1236.1 um (1.30) in a die of 1626.2 x
1251.2 um, at 52.81% utilization at the start of placement. After freeze an
RTL change needs a reason from a report, a review or a failing test.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner | 8.333 ns | WNS -0.459 ns on 13 `axi_clk` to `clk` endpoints; the pixel path meets | signoff-3 |
| Hold at fast corner | met | -0.085 ns on 6 `clk` to `axi_clk` endpoints | signoff-3 |
| AXI clock | 16.667 ns, timed with `clk` | clock tree 0.116 ns after `clk` (slow), 0.037 ns (fast) | route-5, `scripts/clock_report.sh` |
| Throughput | 1 pixel per cycle | 1.0 (`bench_pixels_per_cycle`) | signoff-3 |
| Pixel latency | at most 22 + BISECT_STEPS = 28 cycles | 22, constant | signoff-3 |
| Bisection depth | 6 to 10 steps | 6 | `rtl/hlr_pkg.sv` |
| Cells | ceiling 60,000, planned 30,000 | 45,570 after synthesis | signoff-3 |
| Utilization at start of placement | 53% | 52.81% | route-5, `scripts/utilization.py` |
| Outline | rectangle, 1.3:1 | core 1607.0 x 1236.1 um, die 1626.2 x 1251.2 um | route-5 |
| Routing, DRC, LVS | clean, no waiver | 0 router violations, no opens or shorts, 0 DRC violations with the kit's deck (SRAMs as black boxes), LVS passed | signoff-3 |
| Static IR drop | 3% per rail | 0.34% at 78.2 mW on the workload run | signoff-3 |
| Clock tree | registers within 0.3 ns, SRAM pins 0.3 to 0.6 ns early, axi_clk within 0.15 ns | spread 0.489 ns (missed), SRAM pins 0.43 to 0.59 ns early, axi_clk 0.116 ns | route-5, `scripts/clock_report.sh` |
| Stall paths at both corners | positive slack, no exception | 514 endpoints, worst setup +3.37 ns (slow), worst hold +0.11 ns (fast), flow extraction | `runs/route-5-stall-paths.txt` |
| Three 128 x 96 frames under random backpressure | bit-exact | bit-exact on RTL, on the synthesized and on the final netlist | signoff-3 bench and gatesim |
| Coverage | 90% lines and branches | 97.9% lines, 95.8% branches | signoff-3 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 14 of 20 | signoff-3 |
| Scan shift | every chain shifts | 8 chains (7 of 709 or 710 flip-flops on `clk`, 1 of 102 on `axi_clk`) shift exactly | route-5, `scripts/scan_shift.sh` |

`runs/README.rst` has the table of runs and the records of the runs that
decided something.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's self-test, checks that the committed cases equal what the generator
writes, runs `signoff run signoff/ijssel_hlr.toml --only lock,design,bench,coverage,mutants`,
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
| `make gds` | The whole flow to GDS |
| `make signoff` | Every stage from the checkout to GDS, the hand-off views, the full sign-off run and every project check with its bad input; summary in `build/signoff/summary.txt` (about 90 minutes on 8 cores) |
| `make handoff` | GDS, abstract LEF, netlist, Liberty at slow, typical and fast, SPEF and SDC by mode into `build/handoff` |
| `make scan-shift`, `make utilization` | Scan shift simulation through every chain, and utilization at the start of placement and on the final database |
| `make picture` | Picture of the routed design |
| `make stall-paths`, `make clock-report` | Stall path report and clock arrivals by sink group on the routed design |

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
