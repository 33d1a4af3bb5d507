# SCONE-SDM

SCONE-SDM is the soft-decision LLR demapper of one NAND channel in an
automotive QLC SSD controller. It takes the twelve victim planes and four
neighbour planes of each 2,048-cell wordline segment from the channel read
buffer on a 64-bit stream at 600 MHz, and delivers four 5-bit LLRs per cell,
two cells per cycle at 1.0 GHz, to the LDPC decoder. The block `scone_sdm` is
one flat level on ASAP7 with eight SRAM macros, closed on aged setup views
(the SS corner with every delay and transition scaled by 1.06).

![Placed layout, NUM_CLASSES = 3: line buffers west, lane 0 north, lane 1 south; flip-flops coloured by unit](runs/layout_place.png)

The layout above is the placed and repaired database of run classes-3-area
(`runs/classes_trial.rst`). Flip-flops are coloured by unit (ingest purple,
packet decoder red, decode green, transpose orange, lane 0 blue, lane 1 teal,
output yellow); logic cells lost their unit names in flat synthesis and are
not drawn.

## Status

The design is **not signed off**. The RTL, the testbench and the flow through
placement and timing repair are complete at full size. A first clock tree and
global route (run cts-1, `runs/cts_trial.rst`) reached 0 overflow but misses
setup by 87 ps at SS_aged, the 45 ps clock slew limit and the clock trunk
layer rule. Detailed routing, GDS and the whole sign-off run have not been
run yet, and the RTL is not frozen.

| target (the specification's) | measured | run |
|---|---|---|
| throughput, at least 1.995 cells per cycle | 2.000 | bench `+test=workload`, run function |
| bench runs on the RTL | 12 of 12 pass | run function |
| coverage, 90% of lines and branches | 97.3% and 99.2% | run function |
| mutants, 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 (one survivor listed) | run function |
| latency from stage 0 to the LLR port, at most 12 cycles | 11 | `tests/latency` |
| no LLR gap with a region, prior or control packet between segments | 0 idle cycles | bench `+test=config`, run function |
| metric update gap, at most 900 cycles (interface) | 792 cycles | bench `+test=metric`, run function |
| one max* per cycle on SS_aged | +273 ps alone, placed | `runs/maxstar_trial.rst` |
| placed setup within 5% of the period on SS_aged (trial netlist) | +3.8 ps (+62.1 ps register to register), ideal clocks | classes-3-area |
| planned size about 48,000 instances | 59,584 with `NUM_CLASSES` = 3 (83,180 with 4 and a delay-only mapping) | classes-3-area, classes-4 |
| die 1.5:1 at 52% starting utilization | 226.53 x 151.74 um, 52.0% at the floorplan | classes-3-area |
| SLVT at most 28% of instances | 0.1% | classes-3-area |
| setup on aged views, hold on fresh views, both modes | not met at global route: setup -87.3 ps SS_aged, hold -0.6 ps FF (func repair SDC only) | cts-1 |
| slew 70 ps data, 45 ps clock | not met at placement (four pins at 70.31 ps) | classes-3-area |
| clock trunks on M6 and M7 only | not met at global route (41 of 461 trunk nets partly on M4 and M5) | cts-1 |
| static IR drop 2% per rail | not run | |
| signals on M1 to M7, M8 and M9 for power | set in the flow, not checked on a routed database | |

What is closed and what is open:

- Closed: the interface and the specification, the reference model and its
  vectors, the RTL of every unit at full size, the top-level testbench (twelve
  runs, all passing in `signoff run --only lock,design,bench`), mutants and
  coverage on the RTL, the latency and four-state tests, and the flow through
  placement and repair with its own floorplan and scan check.
- Open: clock tree, routing, GDS, the whole sign-off run in both modes at
  every corner, RTL freeze and the outline fixed at freeze. The scan shift
  simulation (`tests/scan`) passes on the placed database, not yet on a final
  one. `doc/design_review.rst` lists each review finding with its test and
  status.
- Listed weaknesses: one mutant survives in the packet decoder (the reset
  value of a table's recorded segment count), judged unreachable in
  functional mode by reasoning only (`runs/function_run.rst`). The front unit
  test does not reach three reset hazards that need metastability or a window
  near 1 ns; they were covered by reasoning. The planned size of about 48,000
  instances is exceeded by a quarter (`runs/classes_trial.rst`).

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
    make picture

A stage is rerun only when the content of its inputs changes. The technology
set-up (`scripts/setup_tech.py`) writes the SS_aged Liberty to `build/tech`.

## Testing

The test command is

    make test

It runs the model self-test, the vector check, the unit, latency and
four-state tests, `signoff run signoff/scone_sdm.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with the
floorplan check, `signoff run --early` on the placed database, and the scan
shift simulation through all eight chains of the placed database, and ends
with a line `N passed, N failed`. It takes about 40 minutes on 8 threads. CI runs it through `.ci/run`.
