# SCONE-SDM

SCONE-SDM is the soft-decision LLR demapper of one NAND channel in an
automotive QLC SSD controller. It takes the twelve victim planes and four
neighbour planes of each 2,048-cell wordline segment from the channel read
buffer on a 64-bit stream at 600 MHz, and delivers four 5-bit LLRs per cell,
two cells per cycle at 1.0 GHz, to the LDPC decoder. The block `scone_sdm` is
one flat level on ASAP7 with eight SRAM macros, closed on aged setup views
(the SS corner with every delay and transition scaled by 1.06).

![Final layout, run rel-6: line buffers west, lane 0 north, lane 1 south; flip-flops coloured by unit](runs/layout_final.png)

The layout above is the final database of run rel-6, the last signed-off
layout, whose RTL is that before `0553c36` (`runs/slew_run.rst`). Flip-flops are coloured by unit (ingest
purple, packet decoder red, decode green, transpose orange, lane 0 blue,
lane 1 teal, output yellow); logic cells lost their unit names in flat
synthesis and are not drawn.

## Status

**The block is not signed off on the present RTL.** The requirements sign a
block off when one uninterrupted run gives `SIGNOFF PASS` and the project's
own checks pass. Run rel-7 is the layout of the present RTL (commit
`0553c36`, see RTL freeze below): one uninterrupted
`SIGNOFF_ARGS=--record make signoff THREADS=12 RUN=rel-7` in a fresh clone of
commit `1f3faec` with an empty build folder and home. The sign-off command
gave `SIGNOFF FAIL` for it, with 27 checks passed and the clocks check failed:
the `core_clk` port register skew is 61.9 ps at SS_aged and 57.9 ps at SS
against 50 ps, both on `err_packet`. Three own checks miss in rel-7:

- Clock report: the `core_clk` skew is 289.4 ps at SS_aged against the aim of
  80 ps (registers 124.9 ps, SRAM clock pins 247.4 ps). Two SRAM clock chains
  got 14 and 15 stages too many, because the first chain buffer hid its own
  delay; commit `093bbbf` fixes the stage estimate and was checked on the
  clock tree stage only (trial t6, SRAM skew 63.3 ps). `err_packet` hangs
  alone on a trunk buffer that the balancing cannot delay. Five ways of
  keeping a clock slew split from putting its registers a stage behind
  their group were tried and missed (`runs/slew_run.rst`, Trials on the
  clock slew split).
- Clock slew at four corners: the check stopped on an unloaded clock net
  with no wire, left by a split buffer of the tree stage, so it timed no
  pin. The sign-off command's TT item read 37.4 ps.
- Clock trunk layers: 4.5 um in five shapes below M6 outside pin access
  (rel-6: 3.2 um).

These misses, and the port skew items, stand in `signoff/pending`. Setup is
+7.7 ps at SS_aged and hold +4.4 ps at FF in rel-7, and routing, DRC, LVS,
IR drop (9.24 mV), equivalence, gate-level simulation, scan shift, SLVT
(0.81%), the floorplan targets and the views check pass. The records are
`runs/slew_run.rst` (section Run rel-7) and `runs/rel7_excerpts.txt`. The
next layout run must carry `093bbbf` and a fix for the `err_packet` leaf and
the unloaded split buffer.

The last signed-off layout is that of run rel-6 (commit `1436131`, RTL of
`81c2463`): `make signoff` gave `SIGNOFF PASS` with 28 checks passed, and
`runs/signoff.csv` holds its figures. Its RTL lacks the reset fix of
`0553c36`, so in a four-state simulation from unknown state its outputs
stay unknown after the power-on reset. Its own checks missed the clock trunk
layers (3.2 um) and the skew aim (101.2 ps). The table below, the layout
picture and the integration notes' figures are rel-6's.

**Release 1.0** is commit `f785303`, built and judged by run rel-1: `make
signoff` and `signoff run signoff/scone_sdm.toml --release` both gave
`SIGNOFF PASS` (`runs/closing_run.rst`). Its RTL is that before `81c2463`,
its flow has no trunk ECO, and its final database is what this flow calls
`6_fill.odb`. It is built by checking that commit out and running `make
signoff`.

| target (the specification's) | measured in rel-6 (RTL of `81c2463`) | source |
|---|---|---|
| throughput, at least 1.995 cells per cycle | 2.000 | bench `+test=workload`, sign-off |
| bench runs on the RTL | 12 runs, the bench check passes 16 of 16 items | sign-off, and CI |
| no LLR gap with a region, prior or control packet between segments | 0 idle cycles | bench `+test=config`, sign-off |
| coverage, 90% of lines and branches | 97.3% and 99.2% | sign-off, and CI |
| mutants, 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 (one survivor listed) | sign-off, and CI |
| metric update gap, at most 900 cycles (interface) | 794 cycles | bench `+test=metric`, sign-off |
| setup on aged views, func | +14.2 ps at SS_aged (`u_lane0.u_class.g_three.class_metric[30]` to `u_lane0.s7_state_metric[39]`); +73.3 ps at SS | sign-off and own flat timing |
| setup on aged views, shift | +683.5 ps at SS_aged | sign-off and own flat timing with the clock gates open |
| hold on fresh views, both modes | +4.3 ps at FF (`u_lane1.s5_score_q[398]` to `u_lane1.u_class.g_three.class_pass[131]`), +7.7 ps at TT, +12.5 ps at SS, +13.7 ps at SS_aged | sign-off |
| slew 70 ps on data nets | met at every corner; worst 69.8 ps at SS_aged (`_75586_/A`) | sign-off |
| slew 45 ps on clock nets | met at every corner: 44.5 ps at SS_aged (`u_decode.g_region_live[3].shadow_bits[146]/CLK`), 43.3 at SS, 39.1 at TT, 37.9 at FF | own clock slew check; the sign-off's item times TT only (39.1 ps) |
| port registers' clock within 50 ps of their mean | met: `core_clk` 10.6 ps, `buf_clk` 6.6 ps at SS_aged | sign-off |
| `core_clk` insertion and skew, registers and SRAMs | 409.4 to 510.6 ps, skew 101.2 ps at SS_aged (aim 80 ps, missed); 224.2 to 278.9 ps, skew 54.7 ps at FF | own clock report |
| `buf_clk` insertion and skew | 202.9 to 215.0 ps, skew 12.1 ps at SS_aged; 106.5 to 116.3 ps, skew 9.7 ps at FF | own clock report |
| clock trunks on M6 and M7 only | not met: 3.2 um of trunk wire (3 shapes on 3 nets) below M6 outside pin access | own trunk layer check |
| routed wire by layer, every net | M2 110,021, M3 174,272, M4 86,343, M5 24,171, M6 23,203, M7 12,938 um; none on M1, M8 or M9 | sign-off, from the routed wires of the final database |
| SLVT at most 28% of instances | 1.01% of 70,590 instances | own check |
| planned size about 48,000 instances | 51,079 cells synthesized; 70,582 placed, of which 3,738 hold buffers and 2,285 clock buffers (and 1,134 tree dummy loads) | sign-off, own clock report |
| die 1.5:1 at 52% starting utilization, fixed at freeze (34,300 to 34,374 um2) | 226.53 x 151.74 um (34,374 um2), core 1.500:1, 51.80% | own check and sign-off goals |
| detailed routing, DRC, LVS, antennas | 0 router violations; DRC passes (the deck on 74 of 368 windows); LVS passes; antennas not applicable (the kit has no antenna rules) | sign-off |
| reset and clock-domain crossings | pass | sign-off |
| static IR drop 2% per rail | `VDD` 9.26 mV (1.32%), `VSS` 7.51 mV (1.07%); power 84.35 mW at the workload | sign-off |

What is closed and what is open:

- Closed: the interface and the specification, the reference model and its
  vectors, the RTL of every unit at full size, the top-level testbench,
  mutants and coverage, the latency and four-state tests, and the flow from
  synthesis to the hand-off views and their checks.
- Open (`signoff/pending`): the layout of the present RTL (run rel-7) fails
  the sign-off command's `core_clk` port skew at SS_aged and SS, and misses
  the own checks of skew (289.4 ps), clock slew (stopped on an unloaded
  net) and clock trunk layers (4.5 um). The sign-off command's clock slew
  item stands as a `tool:` row, because it times TT only, and the own clock
  slew check at four corners stands in for it. The causes and the attempts
  are in `runs/closure_trials.rst`, `runs/trunk_trial.rst`,
  `runs/trunk_eco.rst` and `runs/slew_run.rst`.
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
  +seed=3 +case=metric,reset`). The layout has 70,590 instances in rel-6
  against a plan of about 48,000. The clock trunk ECO repairs no hold, and in
  rel-5 it left +0.5 ps at FF. Data slew at SS_aged is 69.8 ps against 70 ps,
  and clock slew 44.5 ps against 45 ps, in rel-6. The DRC check ran the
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
full-7 to rel-2 is that of `b4671ce`, and from rel-3 on that of `81c2463`):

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
which no stage calls.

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
clone with an empty HOME it passed 10 of 10 in 983 s on commit `1f3faec`
(held to 3 of the machine's 15 cores beside run rel-7), in 1,057 s on commit `7455441`
(beside run rel-6 of 12 threads), in 1,121 s on commit `eb23545`
(beside a trunk ECO trial of 12 threads), in 1,218 s on commit `81c2463`
(the metric record change, beside two layout runs of 8 threads each), in
1,034 s on commit `23840ae` (the trunk ECO records, machine otherwise idle
but for its own views check),
in 951 s on commit `3a3106f` (the release records, machine otherwise idle), in 998 s on commit `59b541c`,
held to 3 of the machine's 15 cores beside run full-11, and in 863 s on
commit `d8d46a6` with one sign-off run beside it.
