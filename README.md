# SCONE-SDM

SCONE-SDM is the soft-decision LLR demapper of one NAND channel in an
automotive QLC SSD controller. It takes the twelve victim planes and four
neighbour planes of each 2,048-cell wordline segment from the channel read
buffer on a 64-bit stream at 600 MHz, and delivers four 5-bit LLRs per cell,
two cells per cycle at 1.0 GHz, to the LDPC decoder. The block `scone_sdm` is
one flat level on ASAP7 with eight SRAM macros, closed on aged setup views
(the SS corner with every delay and transition scaled by 1.06).

![Final layout, run full-8: line buffers west, lane 0 north, lane 1 south; flip-flops coloured by unit](runs/layout_final.png)

The layout above is the final database of run full-8 (`runs/full_pass.rst`).
Flip-flops are coloured by unit (ingest purple, packet decoder red, decode
green, transpose orange, lane 0 blue, lane 1 teal, output yellow); logic
cells lost their unit names in flat synthesis and are not drawn.

## Status

The design is **not signed off**. Run full-8 was one uninterrupted
`make signoff THREADS=8` in a fresh clone with an empty build folder
(1 hour 36 minutes): synthesis, floorplan, scan, placement, clock tree,
global and detailed routing, ECO, fill, GDS, the hand-off views, the own
checks and the sign-off command in both modes at every corner. Its verdict
is `SIGNOFF FAIL`: 24 checks passed, slack and clocks failed, routing and
electrical are open. The slack failure is a pending row from the run before
under which nothing fails any more (setup and hold now pass), and every
other miss stands in `signoff/pending` with its figure. Own checks of that
run: floorplan targets, SLVT share, scan shift on the final netlist and flat
timing in both modes at SS_aged and FF passed; the clock trunk layer check
on the routed wires failed.

| target (the specification's) | measured | run |
|---|---|---|
| throughput, at least 1.995 cells per cycle | 2.000 | bench `+test=workload`, full-8 |
| bench runs on the RTL | 12 of 12 pass | full-8, and CI |
| coverage, 90% of lines and branches | 97.3% and 99.2% | full-8, and CI |
| mutants, 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 (one survivor listed) | full-8, and CI |
| latency from stage 0 to the LLR port, at most 12 cycles | 11 | `tests/latency` |
| no LLR gap with a region, prior or control packet between segments | 0 idle cycles | bench `+test=config`, full-8 |
| metric update gap, at most 900 cycles (interface) | 794 cycles | bench `+test=metric`, full-8 |
| setup on aged views, hold on fresh views, both modes | met: setup +25.5 ps (func, SS_aged), hold +8.2 ps | full-8 sign-off and own flat timing |
| slew 70 ps on data nets | not met: 13 pins over at SS_aged and 7 at SS, worst 77.4 ps | full-8 sign-off |
| slew 45 ps on clock nets | met at every corner | full-8 sign-off |
| port registers' clock within 50 ps of their mean | not met: `err_packet` 53.2 ps late at SS_aged, 50.1 ps at SS | full-8 sign-off |
| clock trunks on M6 and M7 only | not met on the routed wires: 153 of 511 trunk nets have 807 um below M6 outside pin access (588 um on M5); met on the global route guides | full-8, own check |
| SLVT at most 28% of instances | 0.77% of 79,977 instances | full-8, own check |
| planned size about 48,000 instances | 51,103 cells synthesized; 79,977 instances in the final layout | full-8 |
| die 1.5:1 at 52% starting utilization, fixed at freeze | 226.53 x 151.74 um, core 1.500:1, 51.80% | full-8, own check |
| detailed routing, DRC, LVS, antennas | routing: 3 router markers (M2 spacing at lane 1 metric B's west edge); DRC passes (the deck on 74 of 368 windows); LVS passes; antennas not applicable (the kit has no antenna rules) | full-8 sign-off |
| reset and clock-domain crossings | pass (16 reset crossings, Gray pointers, FIFO words, reset handshakes) | full-8 sign-off |
| static IR drop 2% per rail | passes; power 84.4 mW at the workload | full-8 sign-off |
| signals on M1 to M7, M8 and M9 for power | routed signals on M2 to M5 and clocks on M6 and M7 at global route | full-1 |

What is closed and what is open:

- Closed: the interface and the specification, the reference model and its
  vectors, the RTL of every unit at full size, the top-level testbench,
  mutants and coverage, the latency and four-state tests, and the flow from
  synthesis to the hand-off views. In full-8 the sign-off checks lock, size,
  placement, structure, design, bench, equiv, coverage, grid, lvs,
  crossings, parasitics, corners, power, macros, gatesim, constrained,
  exceptions, sdc, ir, mutants, rtl, drc and goals passed.
- Open (`signoff/pending`, figures of full-8): 3 router markers at lane 1
  metric B's west edge; 13 data pins over 70 ps; the `err_packet`
  register's clock 53.2 ps after the port registers' mean. The own clock
  trunk layer check fails on the routed wires, because the detailed router
  takes one layer range for every net and left parts of 153 trunk nets on
  M2 to M5. The likely causes of each, read from the final database and not
  yet tried, are in `runs/full_pass.rst` (run full-8).
- Listed weaknesses: one mutant survives in the packet decoder (the reset
  value of a table's recorded segment count), judged unreachable in
  functional mode by reasoning only (`runs/function_run.rst`). The front unit
  test does not reach three reset hazards that need metastability or a window
  near 1 ns; they were covered by reasoning. The layout has 79,977 instances
  against a plan of about 48,000 (clock tree, hold and repair buffers). The
  DRC check ran the deck on 74 of the die's 368 windows. The flow's repair
  SDC times the scan chain ends against `core_clk` at 1 GHz, which neither
  sign-off mode does. Until run full-8 the route and ECO stages timed the
  routed layout without wire capacitance (the extractor's parasitics reached
  none of the loaded corners); the stages of full-6 and full-7 repaired on
  that timing.

## RTL freeze

The RTL was frozen at commit `eed94fd`. The outline derived from that
netlist (core 224.37 x 149.58 um, die 226.53 x 151.74 um) is fixed in
`flow/openroad/floorplan.tcl`. A later RTL change needs a reason from a
report, a review or a failing test, and is named with it in the commit and in
`doc/design_review.rst`. Coverage (90% of lines and branches) and mutants run
in CI on every change.

Changes after the freeze, each with its reason (the RTL of every layout run
from full-7 on is that of `b4671ce`):

| commit | change | reason |
|---|---|---|
| `b4671ce` | reset unit: the pins reach only two-stage synchronizer chains; the hold levels are set by their own synchronizer, and the acknowledgements and the flush timer are cleared through a further two-stage synchronizer | the reset scheme of the sign-off crossings check in run full-6 (design review, row 14; `runs/function_run.rst`, run reset-fix) |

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

`SIGNOFF_ARGS=--record make signoff THREADS=8` also writes the run's figures
to `runs/signoff.csv`, against which the sign-off command compares later
runs (run full-8 was made this way).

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
