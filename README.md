# ijssel-hlr

ijssel-hlr is a hue-preserving adaptive highlight rolloff engine for the video
path of a 1080p30 broadcast camera head, built as one flat hard macro
(`ijssel_hlr`) on IHP SG13G2 at 120 MHz. It takes 3 x 16-bit linear RGB at one
pixel per clock and returns 3 x 12-bit encoded RGB. Intensity above an
adaptive per-region knee is compressed, both chroma axes take one factor so hue
holds, and a bisection finds the largest chroma scale at which every encoded
channel stays inside its code range. Curves are loaded over AXI4-Lite. Seven
SRAMs hold the statistics, the knee table and the curves.

![Placed layout, run place-4](runs/place-4.png)

The picture shows the placed design of run place-4 (the CI run of commit
83c50cf): the SRAMs
at the core edges with their pins facing the logic, the macro-free channel of
the frame-store pass-through at mid-width, and the pins on their sides.

## Status

The design is **not signed off**. No full `signoff run` has been made yet, so
the layout checks, sign-off timing at both corners, power, IR drop, DRC and
LVS are still open. A first run of the flow to GDS (route-2) exists and is
judged only by the flow's own reports and the project's scripts. Its clock
tree misses the plan's targets, and the project's scan shift simulation has
not been written. RTL freeze has not been declared. The RTL has not changed
since commit 451ba92, and the figures below come from it unless a run names
another.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner | 8.333 ns | WNS +0.398 ns, TNS 0 at global placement, ideal clocks (place-4); WNS -0.06 ns, TNS -0.09 ns after routing in the flow's own report (not sign-off) | runs place-4, route-2 |
| Core clock, hold at fast corner | met | no violation in the flow's own report after routing (not sign-off) | run route-2 |
| AXI clock, setup at slow corner | 16.667 ns | worst slack +3.16 ns at global placement | run place-3 |
| Throughput | 1 pixel per cycle | 1.0 (`bench_pixels_per_cycle`) | `make bench` |
| Pixel latency | at most 22 + BISECT_STEPS = 28 cycles | 22, constant | `make bench` |
| Bisection depth | 6 to 10 steps | 6 | `rtl/hlr_pkg.sv` |
| Cells | ceiling 60,000, planned 30,000 | 45,209 after synthesis (36,269 without buffers) | run place-4 |
| Utilization at start of placement | 53% | 52.98% | run place-4 |
| Outline | rectangle, 1.3:1 | core 1601.3 x 1232.3 um (1.30), die 1620.5 x 1247.4 um | run place-4 |
| Routing | Metal1 to Metal5 signals, clean | 0 router violations, no global-route overflow, GDS written | run route-2 |
| Static IR drop | 3% per rail | not measured | |
| Clock tree | registers within 0.3 ns, SRAM pins 0.3 to 0.6 ns early, axi_clk within 0.15 ns | missed: 0.45 ns spread, SRAM pins 0.05 ns early, axi_clk 1.45 ns apart (slow) | run route-2, `scripts/clock_report.sh` |
| Stall paths at both corners | positive slack, no exception | 510 endpoints, worst setup +2.15 ns (slow), worst hold +0.19 ns (fast), flow extraction, not sign-off | run route-2, `scripts/stall_paths.sh` |
| Three 128 x 96 frames under random backpressure | bit-exact | bit-exact on RTL | `make bench`, run `test=backpressure,seed=1` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 14 of 20 | `signoff run --only mutants`, runs/mutants-1.rst |

`runs/README.rst` has the table of runs and the records of the runs that
decided something.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's self-test, checks that the committed cases equal what the generator
writes, runs `signoff run signoff/ijssel_hlr.toml --only lock,design,bench,mutants`,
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
| `make signoff` | The full sign-off run |
| `make stall-paths`, `make clock-report` | Stall path report and clock arrivals by sink group on the routed design |

The tools needed are those installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with
OpenROAD and Yosys (with `read_slang`), Verilator, KLayout, Python 3 and the
IHP SG13G2 PDK in `$PDK_ROOT`. The build folder `build/` is not part of the
repository.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface and design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and case generator |
| `tests/cases/` | Bench stimulus and expected output, generated by `model/make_cases.py` |
| `constraints/` | SDC by mode (`func`, `shift`) and for the scan ports |
| `flow/` | ORFS configuration, floorplan generator and Tcl hooks |
| `scripts/` | CI steps and the floorplan and scan check |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table, run records and layout pictures |
