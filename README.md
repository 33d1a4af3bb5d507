# SCONE-SDM

SCONE-SDM is the soft-decision LLR demapper of one NAND channel in an
automotive QLC SSD controller. It takes the twelve victim planes and four
neighbour planes of each 2,048-cell wordline segment from the channel read
buffer on a 64-bit stream at 600 MHz, and delivers four 5-bit LLRs per cell,
two cells per cycle at 1.0 GHz, to the LDPC decoder. The block `scone_sdm` is
one flat level on ASAP7 with eight SRAM macros, closed on aged setup views
(the SS corner with every delay and transition scaled by 1.06).

![Final layout, run rel-8: line buffers west, lane 0 north, lane 1 south; flip-flops coloured by unit](runs/layout_final.png)

The layout above is the final database of run rel-8, the layout of the
present RTL. Flip-flops are coloured by unit (ingest purple, packet decoder
red, decode green, transpose orange, lane 0 blue, lane 1 teal, output
yellow); logic cells lost their unit names in flat synthesis and are not
drawn.

## Status

**The block is not signed off on the present RTL.** The requirements sign a
block off when one uninterrupted run gives `SIGNOFF PASS` and the project's
own checks pass. Run rel-8 is the layout of the present RTL (commit
`0553c36`, see RTL freeze below): one uninterrupted
`SIGNOFF_ARGS=--record make signoff THREADS=12 RUN=rel-8` in a fresh clone of
commit `2025c28` with an empty build folder and home. Two things stand
between it and sign-off:

- The sign-off command gave `SIGNOFF FAIL` with 27 checks passed. Its only
  failures are two rows of `signoff/pending`, left from run rel-7, for the
  `core_clk` port register skew at SS_aged and SS. Nothing failed under them
  (8.9 ps at SS_aged against 50 ps), and the command fails a pending row
  that no longer covers a failure. The rows were removed after the run.
  On rel-8's results with the present `signoff/pending`, `signoff run
  signoff/scone_sdm.toml -j 12 --record`, with the run's own arguments,
  gave `SIGNOFF PASS` with 28 checks passed. Without `--record` it failed
  only the record check, because its 356 excepted endpoints differ from the
  354 of rel-6 in `runs/signoff.csv`. These are later runs of the command on
  the same layout, not an uninterrupted run.
- The own clock trunk layer check misses: 16.4 um of trunk wire in 22
  shapes lies on M3 to M5 outside pin access, against 3.2 um in rel-6. The
  leaf balancing of the clock tree stage raised the trunk nets from 904 to
  1,463, and the trunk ECO lost every other pass because the router stopped
  on the same scan enable pin (DRT-1231). Commit `a95e393` keeps that
  net in every later pass. In trial t9 on rel-8's filled layout it gained
  one pass, and no layout run has it yet.

Every other own check passes on rel-8: the `core_clk` skew is 76.9 ps at
SS_aged against the aim of 80 ps, every clock pin is at most 43.0 ps at
SS_aged, SS, TT and FF, and SLVT, the floorplan targets, scan shift on the
final netlist, flat and port timing and the views check pass. The records
are `runs/slew_run.rst` (section Run rel-8) and `runs/rel8_excerpts.txt`.
`runs/signoff.csv` still holds the figures of run rel-6, the last uninterrupted run that
gave `SIGNOFF PASS`, and the integration notes' figures are rel-6's too.
rel-6 (commit `1436131`, RTL of `81c2463`) lacks the reset fix of
`0553c36`, and its own checks missed the trunk layers (3.2 um) and the skew
aim (101.2 ps).

**Release 1.0** is commit `f785303`, built and judged by run rel-1: `make
signoff` and `signoff run signoff/scone_sdm.toml --release` both gave
`SIGNOFF PASS` (`runs/closing_run.rst`). Its RTL is that before `81c2463`,
its flow has no trunk ECO, and its final database is what this flow calls
`6_fill.odb`. It is built by checking that commit out and running `make
signoff`.

| target (the specification's) | measured in rel-8 (RTL of `0553c36`) | source |
|---|---|---|
| throughput, at least 1.995 cells per cycle | 2.000 | bench `+test=workload`, sign-off |
| bench runs on the RTL | 12 runs, the bench check passes 16 of 16 items | sign-off, and CI |
| no LLR gap with a region, prior or control packet between segments | 0 idle cycles | bench `+test=config`, sign-off |
| coverage, 90% of lines and branches | 97.3% and 99.2% | sign-off, and CI |
| mutants, 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 (one survivor listed) | sign-off, and CI |
| metric update gap, at most 900 cycles (interface) | 794 cycles | bench `+test=metric`, sign-off |
| setup on aged views, func | +25.3 ps at SS_aged (`u_lane0.u_class.g_three.class_pass[76]` to `u_lane0.s7_state_metric[86]`); +84.3 ps at SS | sign-off and own flat timing |
| setup on aged views, shift | +680.8 ps at SS_aged | sign-off and own flat timing with the clock gates open |
| hold on fresh views, both modes | +4.1 ps at FF (`u_lane1.s3_prior_q[15]` to `u_lane1.s4_prior_q[15]`), +9.3 ps at TT, +16.6 ps at SS, +18.8 ps at SS_aged | sign-off |
| slew 70 ps on data nets | met at every corner; worst 67.6 ps at SS_aged (`hold42322/A`) | sign-off |
| slew 45 ps on clock nets | met at every corner: 43.0 ps at SS_aged (`clkbuf_3_3__f_u_ingest.g_entry[10].entry_clk/A`), 41.4 at SS, 37.4 at TT, 37.4 at FF | own clock slew check; the sign-off's item times TT only (37.4 ps) |
| port registers' clock within 50 ps of their mean | met: `core_clk` 8.9 ps, `buf_clk` 21.5 ps at SS_aged | sign-off |
| `core_clk` insertion and skew, registers and SRAMs | 402.3 to 479.2 ps, skew 76.9 ps at SS_aged (aim 80 ps); 218.9 to 265.0 ps, skew 46.0 ps at FF | own clock report |
| `buf_clk` insertion and skew | 226.1 to 255.4 ps, skew 29.3 ps at SS_aged; 118.9 to 134.9 ps, skew 16.0 ps at FF | own clock report |
| clock trunks on M6 and M7 only | not met: 16.4 um of trunk wire (22 shapes) below M6 outside pin access | own trunk layer check |
| routed wire by layer, every net | M2 109,454, M3 173,987, M4 86,236, M5 22,736, M6 23,614, M7 13,600 um; none on M1, M8 or M9 | sign-off, from the routed wires of the final database |
| SLVT at most 28% of instances | 0.80% of 71,281 instances | own check |
| planned size about 48,000 instances | 51,129 cells synthesized; 71,273 placed, of which 4,076 hold buffers and 2,741 clock buffers (and 1,122 tree dummy loads) | sign-off, own clock report |
| die 1.5:1 at 52% starting utilization, fixed at freeze (34,300 to 34,374 um2) | 226.53 x 151.74 um (34,374 um2), core 1.500:1, 51.81% | own check and sign-off goals |
| detailed routing, DRC, LVS, antennas | 0 router violations; DRC passes (the deck on 74 of 368 windows); LVS passes; antennas not applicable (the kit has no antenna rules) | sign-off |
| reset and clock-domain crossings | pass | sign-off |
| static IR drop 2% per rail | `VDD` 9.25 mV (1.32%), `VSS` 7.51 mV (1.07%); power 84.82 mW at the workload | sign-off |

What is closed and what is open:

- Closed: the interface and the specification, the reference model and its
  vectors, the RTL of every unit at full size, the top-level testbench,
  mutants and coverage, the latency and four-state tests, and the flow from
  synthesis to the hand-off views and their checks.
- Open (`signoff/pending`): the own clock trunk layer check on rel-8
  (16.4 um below M6), and the sign-off verdict of an uninterrupted run with
  the present pending rows. The sign-off command's clock slew item stands as
  a `tool:` row, because it times TT only, and the own clock slew check at
  four corners stands in for it. The causes and the attempts are in
  `runs/closure_trials.rst`, `runs/trunk_trial.rst`, `runs/trunk_eco.rst`
  and `runs/slew_run.rst`.
- Listed weaknesses: one mutant survives in the packet decoder (the reset
  value of a table's recorded segment count). It was tried twice: a
  functional argument and a sweep of 90 core resets around table updates
  found no functional-mode stimulus that reaches it; a test-mode reset
  reaches it but lies outside the functional mode, so it was not adopted
  (`runs/function_run.rst`). The front unit test does not reach three reset
  hazards that need metastability or a window near 1 ns; they were covered
  by reasoning. Both resets together lose a metric packet not yet copied
  in full, as the interface says, and the bench does not check a copy cut
  part way or resets in the band between three `core_clk` periods and 22 ns,
  where they may act either way (the front unit test's random resets reach
  that band). The bench allows at most 12 runs, so
  the stall runs of the metric and reset cases share one run (`+test=stalls
  +seed=3 +case=metric,reset`). The layout has 71,281 instances in rel-8
  against a plan of about 48,000. The clock trunk ECO repairs no hold, and in
  rel-5 it left +0.5 ps at FF. Data slew at SS_aged is 67.6 ps against 70 ps,
  and clock slew 43.0 ps against 45 ps, in rel-8. The DRC check ran the
  deck on 74 of the die's 368 windows. The timing models are corrected to
  flat timing by the same script that writes them, so their check is partly
  circular (`runs/views_check.rst`).
- Shift timing behind the clock gates: the sign-off command's own notes
  (`signoff help closing`, section asap7) say that OpenSTA passes no rising
  edge through an ICG whose enable or test enable is held at 1, so that a
  flow leaves the registers behind it untimed, and that the sign-off times
  them. Its shift-mode audit of rel-1 at SS_aged lists 25,762 timed
  endpoints against 25,767 in func mode. The registers behind the 121 clock gates are
  timed in both lists (6,144 endpoints of `u_decode.g_region_live` in shift
  mode, 6,142 in func mode). The shift list adds the eight `scan_out` ports
  and eight scan inputs, and lacks the reset synchronizers' asynchronous
  pins and five gate inputs that the shift-mode constants hold. The own flat timing opens the gates as
  well.

## RTL freeze

The RTL was frozen at commit `eed94fd`. The outline derived from that
netlist (core 224.37 x 149.58 um, die 226.53 x 151.74 um) is fixed in
`flow/openroad/floorplan.tcl`. A later RTL change needs a reason from a
report, a review or a failing test, and is named with it in the commit and in
`doc/design_review.rst`. Coverage (90% of lines and branches) and mutants run
in CI on every change.

Changes after the freeze, each with its reason (the RTL of layout runs
full-7 to rel-2 is that of `b4671ce`, of rel-3 to rel-6 that of `81c2463`,
and of rel-7 and rel-8 that of `0553c36`):

| commit | change | reason |
|---|---|---|
| `b4671ce` | reset unit: the pins reach only two-stage synchronizer chains; the hold levels are set by their own synchronizer, and the acknowledgements and the flush timer are cleared through a further two-stage synchronizer | the reset scheme of the sign-off crossings check in run full-6 (design review, row 14; `runs/function_run.rst`, run reset-fix) |
| `81c2463` | packet decoder: the record of a completed metric packet waiting for its copy has no reset, so it is kept through either reset or both | a failing case: with both resets at once, or two resets a few ns apart, the record was cleared by the power-on level and later segments were decoded with the old metric table (bench `+test=reset_pending` fails before the change; design review, row 15; `runs/function_run.rst`, run record-fix) |
| `0553c36` | packet decoder: the power-on level clears the metric record again, and a core reset in the same cycle loads the job queue and pair states as if it were clear; the interface defines both resets together as a power-on that loses a metric packet not yet copied, and the separation at which two resets act each alone | a failing test: from unknown state with nothing forced, the four-state test had `s_axis_tready`, `llr_valid`, `llr_last` and `err_packet` unknown after the power-on reset (31,826 of 31,973 edges), because the record of `81c2463` had no reset (design review, row 16; `runs/function_run.rst`, run power-record) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `scone_sdm` |
| `tb/` | top-level testbench and the project's replace-on-write SRAM models |
| `model/` | Python reference model |
| `tests/` | vectors and their generator (`tests/cases`), unit, latency and four-state tests |
| `flow/` | synthesis, constraints (`flow/constraints`), OpenROAD stages (`flow/openroad`) |
| `scripts/` | technology set-up, test and sign-off runners, own checks (floorplan, SLVT, clock report, trunk layers, flat and port timing, views), layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | interface, specification, design review, integration notes |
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
runs (it holds the figures of run rel-6).

A stage is rerun only when the content of its inputs changes. The technology
set-up (`scripts/setup_tech.py`) writes the SS_aged Liberty to `build/tech`.

| target | stage script | database or result |
|---|---|---|
| `tech` | `scripts/setup_tech.py` | SS_aged Liberty, view lists |
| `synth` | `flow/synth.tcl` | `build/synth/scone_sdm.v` |
| `floorplan` | `floorplan.tcl`, `macros.tcl`, `pins.tcl` | `2_floorplan.odb` to `2_pins.odb` |
| `pdn`, `scan` | `pdn.tcl`, `scan.tcl` | `2_pdn.odb`, `2_scan.odb` |
| `place`, `repair` | `place.tcl`, `repair.tcl` | `3_place.odb`, `3_repair.odb` |
| `cts` | `cts.tcl`, `cts_repair.tcl` | `4_cts_built.odb` (tree, balancing, SRAM taps, scan order), `4_cts.odb` (repaired) |
| `grt` | `grt.tcl` | `5_grt.odb` |
| `route` | `route.tcl` | `6_route.odb` |
| `eco` | `eco.tcl`, run as rounds 1 to 3, then rounds 4 and 5 that repair only clock slew and hold | `6_eco.odb`, `6_eco.spef` (the routed database again when nothing is left to repair) |
| `fill` | `fill.tcl` | `6_fill.odb`, `6_fill.spef` (the layout of release 1.0) |
| `final` | `trunk_eco.tcl` as passes 1 to 9, `trunk_final.tcl`, `scripts/stream_gds.py` | `6_trunk.odb` after each pass, `final.odb`, `final.def`, `final.v`, `final.spef`, `final.gds`, `final_trunk_eco.rpt` |
| `views` | `views.tcl`, `scripts/views_manifest.py` | LEF, Liberty for SS_aged, SS, TT and FF, netlist, SPEF, standalone SDC per mode, GDS, the set-up script and `manifest.csv` |
| `check-views` | `scripts/check_views.py` | the views read back and compared with the final database and flat timing |
| `signoff` | `scripts/run_signoff.sh` | own checks and `signoff run signoff/scone_sdm.toml` |

The stage scripts are in `flow/openroad` and write to `build/pnr`.
`flow/openroad/trunks.tcl` holds the clock trunk walk and the procedures of
the trunk ECO, and also the earlier trial route of `runs/trunk_trial.rst`,
which no stage calls. The ECO's clock slew repair that copies a leaf buffer
instead of splitting below it was taken out of the flow again and runs at
commit `29515f5` (`runs/slew_run.rst`, Trials on the clock slew split).

## Hand-off views

    make views RUN=<run> THREADS=8
    make check-views

build the views in `build/views` from the final database and check them.
The timing models are written one corner a session, from the functional SDC
without its port driver, and corrected to the derated flat timing of every
clocked port (`runs/views_check.rst`). How the channel top uses each view is
in `doc/integration.rst`.

## Testing

The test command is

    make test

It runs the model self-test, the vector check, the unit, latency and
four-state tests, `signoff run signoff/scone_sdm.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with the
floorplan check, `signoff run --early` on the placed database, and the scan
shift simulation through all eight chains of the placed database, and ends
with a line `N passed, N failed`. CI runs it through `.ci/run`. On a clean
clone of commit `0e2b5c5` with an empty HOME it passed 10 of 10 in 937 s,
beside a trunk ECO trial of 3 threads.
