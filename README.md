# SCONE-SDM

SCONE-SDM is the soft-decision LLR demapper of one NAND channel in an
automotive QLC SSD controller. It takes the twelve victim planes and four
neighbour planes of each 2,048-cell wordline segment from the channel read
buffer on a 64-bit stream at 600 MHz, and delivers four 5-bit LLRs per cell,
two cells per cycle at 1.0 GHz, to the LDPC decoder. The block `scone_sdm` is
one flat level on ASAP7 with eight SRAM macros, closed on aged setup views
(the SS corner with every delay and transition scaled by 1.06).

![Layout after the clock tree, run full-4: line buffers west, lane 0 north, lane 1 south; flip-flops coloured by unit](runs/layout_cts.png)

The layout above is the clock tree database of run full-4
(`runs/full_pass.rst`). Flip-flops are coloured by unit (ingest purple,
packet decoder red, decode green, transpose orange, lane 0 blue, lane 1 teal,
output yellow); logic cells lost their unit names in flat synthesis and are
not drawn.

## Status

The design is **not signed off**. The RTL is frozen (see below). The flow is
written from a clean checkout through the clock tree, global and detailed
routing, an ECO stage, fill and GDS to the hand-off views, the own checks and
the sign-off command (`make signoff`). Runs full-1 to full-3, resumed in one
clean clone after each fault was fixed in the flow, reached global route with
timing met on the registers and stopped in detailed routing on line-buffer
pins (`runs/full_pass.rst`); run full-4 is the resumption with the south line
buffers mirrored, which routed through ten iterations and stalled at 1,268
markers. The stages after detailed routing and the sign-off command have not
run on this design yet.

| target (the specification's) | measured | run |
|---|---|---|
| throughput, at least 1.995 cells per cycle | 2.000 | bench `+test=workload`, run function |
| bench runs on the RTL | 12 of 12 pass | run function, and CI |
| coverage, 90% of lines and branches | 97.3% and 99.2% | run function, and CI |
| mutants, 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 (one survivor listed) | run function |
| latency from stage 0 to the LLR port, at most 12 cycles | 11 | `tests/latency` |
| no LLR gap with a region, prior or control packet between segments | 0 idle cycles | bench `+test=config`, run function |
| metric update gap, at most 900 cycles (interface) | 792 cycles | bench `+test=metric`, run function |
| one max* per cycle on SS_aged | +273 ps alone, placed | `runs/maxstar_trial.rst` |
| setup on aged views, hold on fresh views, both modes | +1.0 ps setup at SS_aged, +9.8 ps hold at FF, at global route with the repair SDC; not yet read by sign-off | full-4 |
| slew 70 ps on data nets | met at global route | full-4 |
| slew 45 ps on clock nets | not met: 25 clock pins over 45 ps after the tree (worst 52.6 ps), 210 at global route (worst 59.0 ps) | full-4 |
| clock trunks on M6 and M7 only | met on the global route guides, 508 trunk nets (own check); not yet on wires | full-4 |
| SLVT at most 28% of instances | 0.7% of 76,280 instances at global route | full-4 |
| planned size about 48,000 instances | 59,584 placed, 76,280 after the tree and repairs | classes-3-area, full-4 |
| die 1.5:1 at 52% starting utilization, fixed at freeze | 226.53 x 151.74 um, 52.0% at the floorplan | full-1 |
| detailed routing, DRC, LVS, antennas | not reached: full-1 to full-3 stopped in detailed routing (DRT-0255, then DRT-0206) on line-buffer pins; full-4 routed through ten iterations and stayed at 1,268 markers at the north line-buffer and metric A pin edges, and was stopped | full-1 to full-4 |
| static IR drop 2% per rail | not run | |
| signals on M1 to M7, M8 and M9 for power | routed signals on M2 to M5 and clocks on M6 and M7 at global route | full-1 |

What is closed and what is open:

- Closed: the interface and the specification, the reference model and its
  vectors, the RTL of every unit at full size, the top-level testbench (twelve
  runs, all passing in `signoff run --only lock,design,bench`), mutants and
  coverage on the RTL, the latency and four-state tests, and the flow stages
  from synthesis to global route with their own floorplan, scan and clock
  layer checks. The later stages (detailed route, ECO, fill, GDS, views) and
  the SLVT and flat timing scripts are written but have not run to their end
  on this design.
- Open: detailed routing. It stopped on DRT-0255 in the routing boxes along
  a line-buffer column's pin edge while the 24 nm pins lay between M3 tracks
  or had an M5 track running inside them, and on DRT-0206 (a pin counted
  untouched by its route) at the one pin that crossed a boundary of the
  router's boxes (`runs/full_pass.rst`). The macro stage now places each
  column by its track fit and mirrors the south row so that no pin crosses
  a box boundary, and stops if one does. With these fixes run full-4 routed
  through ten iterations and stalled at 1,268 markers on the north line
  buffers and the metric A macros, whose M4 pins have an M4 track on their
  edge rather than through their centre (the mirrored south line buffers,
  with the track through the centre, are almost clean); fitting the rows to
  the M4 tracks as well is the next step. Hence
  also open: fill, GDS, the hand-off views, the ECO stage on a routed
  database, the flat timing and scan shift checks on the final netlist,
  power and IR drop, and the whole sign-off run in both modes at every
  corner. No `signoff/pending` list exists yet, because no whole run has
  given a verdict; `make signoff` records `runs/signoff.csv` on its first
  whole run. Review rows 5 and 7 wait for that run. `doc/design_review.rst`
  lists each review finding with its test and status.
- Listed weaknesses: one mutant survives in the packet decoder (the reset
  value of a table's recorded segment count), judged unreachable in
  functional mode by reasoning only (`runs/function_run.rst`). The front unit
  test does not reach three reset hazards that need metastability or a window
  near 1 ns; they were covered by reasoning. The planned size of about 48,000
  instances is exceeded by more than half after layout (clock tree, hold and
  repair buffers), and by a quarter before it (`runs/classes_trial.rst`).
  The clock tree's skew of about 190 ps at SS_aged is met by hold repair and
  not by the tree. Clock slew rises between the tree stage and global route
  (25 to 210 pins over 45 ps in full-4), where only the ECO stage's driver
  sizing is left to act on it. The flow's repair SDC times the scan chain
  ends against `core_clk` at 1 GHz, which neither sign-off mode does; it
  showed -64.5 ps on `scan_out[1]` in full-3 (`runs/full_pass.rst`).

## RTL freeze

The RTL is frozen at commit `eed94fd`, the last commit that changed `rtl/`.
The outline derived from that netlist (core 224.37 x 149.58 um, die
226.53 x 151.74 um) is now fixed in `flow/openroad/floorplan.tcl`. A later RTL
change needs a reason from a report, a review or a failing test, and is
named with it in the commit and in `doc/design_review.rst`. Coverage (90% of
lines and branches) and mutants run in CI on every change.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `scone_sdm` |
| `tb/` | top-level testbench and the project's replace-on-write SRAM models |
| `model/` | Python reference model |
| `tests/` | vectors and their generator (`tests/cases`), unit, latency and four-state tests |
| `flow/` | synthesis, constraints (`flow/constraints`), OpenROAD stages (`flow/openroad`) |
| `scripts/` | technology set-up, test runner, floorplan check, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | interface, specification, design review |
| `runs/` | table of runs, run records and the layout picture |

## Tools

The project needs the machine's tools where they are installed: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. Only its `SIGNOFF PASS` counts as signed off.

## Building

Make the build folder a link to a cache folder, then run the stages:

    ln -s /var/cache/scone_sdm/build build
    make repair THREADS=8          # tech, synth, floorplan, pdn, scan, place, repair
    make check                     # floorplan and scan targets on the placed database
    make final THREADS=8           # clock tree, global and detailed route, ECO, fill, GDS
    make views                     # hand-off views in build/views
    make signoff THREADS=8         # everything above, the own checks and the sign-off command

A stage is rerun only when the content of its inputs changes. The technology
set-up (`scripts/setup_tech.py`) writes the SS_aged Liberty to `build/tech`.

| target | stage script | database or result |
|---|---|---|
| `tech` | `scripts/setup_tech.py` | SS_aged Liberty, view lists |
| `synth` | `flow/synth.tcl` | `build/synth/scone_sdm.v` |
| `floorplan` | `floorplan.tcl`, `macros.tcl`, `pins.tcl` | `2_floorplan.odb` to `2_pins.odb` |
| `pdn`, `scan` | `pdn.tcl`, `scan.tcl` | `2_pdn.odb`, `2_scan.odb` |
| `place`, `repair` | `place.tcl`, `repair.tcl` | `3_place.odb`, `3_repair.odb` |
| `cts` | `cts.tcl` | `4_cts.odb` |
| `grt` | `grt.tcl` | `5_grt.odb` |
| `route` | `route.tcl` | `6_route.odb` |
| `eco` | `eco.tcl` | `6_eco.odb` (the routed database again when nothing is left to repair) |
| `final` | `fill.tcl`, `scripts/stream_gds.py` | `final.odb`, `final.def`, `final.v`, `final.spef`, `final.gds` |
| `views` | `views.tcl` | LEF, Liberty for SS_aged, SS, TT and FF, netlist, SPEF, SDC, GDS and the set-up script |
| `signoff` | `scripts/run_signoff.sh` | own checks and `signoff run signoff/scone_sdm.toml` |

The stage scripts are in `flow/openroad` and write to `build/pnr`. The
timing views are written one corner a session, from the functional SDC
without its port driver, because `write_timing_model` counts a driving cell
into every arc and the integration adds its own.

## Testing

The test command is

    make test

It runs the model self-test, the vector check, the unit, latency and
four-state tests, `signoff run signoff/scone_sdm.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with the
floorplan check, `signoff run --early` on the placed database, and the scan
shift simulation through all eight chains of the placed database, and ends
with a line `N passed, N failed`. It takes about 40 minutes on 8 threads. CI runs it through `.ci/run`.
