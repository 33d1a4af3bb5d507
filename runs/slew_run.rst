Clock slew at SS_aged and runs rel-3 to rel-8
=============================================

The specification limits clock nets to 45 ps at SS_aged. The sign-off
command times clock slew at TT only, and holds clock pins to the 70 ps data
limit in its electrical check, because OpenSTA 3.1.0 applies no
``set_max_transition -clock_path`` limit to clock pins. The project's clock
slew check (``scripts/check_clock_slew.tcl``, ``runs/own_checks.rst``) now
times every clock pin at SS_aged, SS, TT and FF on the final netlist and
SPEF, inside ``make signoff``. Run rel-3 is the first layout of the RTL with
the metric record change (``81c2463``).

Run slew-dev
------------

``make final THREADS=8`` in a clean clone of ``f8124e2`` (the RTL before the
metric record change), beside the function work. It was stopped by hand in
the third pass of the trunk ECO, once the ECO figures below were read. The
flow's own clock slew line (the worst over SS_aged, SS and FF, which is
SS_aged) agreed with the new check on the routed database (49 pins, worst
53.8 ps at ``sram_clkbuf_u_lb2_u_mem_69/A``).

.. list-table::
   :header-rows: 1

   * - database
     - clock pins over 45 ps at SS_aged (worst)
     - setup SS_aged / hold FF (ps)
   * - ``6_route``
     - 49 (53.8 ps)
     - +21.1 / -6.5
   * - ECO round 1
     - 7 (46.5 ps, ``clkbuf_leaf_9_u_lane0.stage4_a_clk/A``)
     - +22.2 / -12.8
   * - ECO round 2
     - 4 (45.8 ps, ``u_decode.g_region_live[1].shadow_bits[230]/CLK``)
     - +21.7 / -3.4
   * - ECO round 3
     - 6 (46.2 ps, ``u_decode.g_region_live[0].shadow_bits[47]/CLK``)
     - +21.2 / +4.4

Each round repairs the pins over 45 ps, and its own route then pushes other
leaf nets that were just under 45 ps over it. The worst leaves are region
shadow gates' leaf nets with 12 or 13 registers behind a ``BUFx16f`` whose
registers lie far apart. The ECO did not count these pins as violations,
because it judged slew through the timer's report, which passes a clock pin
up to 70 ps.

Trials of a clock-only round
----------------------------

Trial eco4 ran a fourth round on slew-dev's ``6_eco.odb`` (4 threads) that
only sizes clock drivers to 2 ps under the limit, splits each leaf net with a
pin over 43.5 ps and repairs hold. It split two leaf nets and touched 380
nets. After its route no clock pin was over 45 ps, setup at SS_aged read
+15.0 ps and hold at FF -3.2 ps (TNS -35.1 ps): the new leaves were timed
without wire in its hold repair, as in trial e1 (``runs/closure_trials.rst``).
Trial eco5 ran a fifth round on eco4's result that repairs hold on the
extracted wires and splits only pins over the limit itself. It touched 1,592
nets, and after its route hold read +2.3 ps at FF (+17.8 ps at SS_aged),
setup +13.9 ps at SS_aged, with no clock pin over 45 ps and no router
violation. Neither trial was taken through fill, the trunk ECO or the
sign-off command.

The flow now counts clock pins over 45 ps as ECO violations, and runs rounds
4 and 5 in this form after the three full rounds, each only while a
violation is left. No clean run has used them yet.

Run rel-3
---------

``SIGNOFF_ARGS=--record make signoff THREADS=8 RUN=rel-3`` in a fresh clone
of ``cec6f68`` with an empty build folder and home, uninterrupted, beside
slew-dev and the trials. Stage times: place 619 s, clock tree 265 + 164 s,
global route 203 s (overflow 0), detailed route 1,645 s (0 violations), ECO
rounds 1 and 2 1,903 and 2,038 s, fill 54 s.

The ECO's second round left nothing to repair (setup +16.0 ps at SS_aged,
hold +4.6 ps at FF, no clock pin over 45 ps), so the third round ended at
once. The trunk ECO's first pass stopped seven minutes in::

    [ERROR DRT-1231] Pin u_ingest.fifo_mem_q\[597\]$_DFF_P_/D does not have access point
    [flow] pass 1: the router stopped (DRT-1231), no further pass

The pin belongs to a fixed net among the ingest gates' trunk windows, and
the database holds a preferred access point for it. ``trunk_final.tcl`` then
took the filled layout as the final database, and the sign-off command's
``frozen`` check could not run, because its start is then the final layout
itself.

.. list-table::
   :header-rows: 1

   * - figure
     - rel-2
     - rel-3
   * - sign-off verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 27 passed; frozen: "frozen.start is the final layout
       itself"
   * - setup at SS_aged
     - +24.0 ps
     - +16.0 ps (``u_lane0.u_class.g_three.class_metric[30]`` to
       ``u_lane0.s7_state_metric[39]``)
   * - hold at FF, TT, SS, SS_aged
     - +4.3, +6.4, +12.9, +13.9 ps
     - +5.2, +10.5, +12.3, +13.5 ps
   * - data slew, worst at SS_aged
     - 61.7 ps
     - 66.8 ps (``_75586_/A``)
   * - clock slew, sign-off at TT
     - 41.7 ps
     - 39.4 ps
   * - clock slew, own check at SS_aged, SS, TT, FF
     - not run
     - 44.0, 43.0, 39.4, 39.6 ps (worst at SS_aged ``clkbuf_slew_5/A``)
   * - trunk wire below M6, own check
     - 14.8 um on 13 nets
     - 857.3 um (554 shapes), no trunk ECO
   * - ``core_clk`` skew at SS_aged, own clock report
     - 77.6 ps
     - 100.6 ps (aim 80 ps)
   * - power, IR drop VDD
     - 84.28 mW, 9.25 mV
     - 84.34 mW, 9.26 mV (1.32%)
   * - instances, wire
     - 69,048
     - 70,581, 430,735 um

Every other own check passed in rel-3: floorplan targets, SLVT (0.99% of
70,589), scan shift through the eight chains of the final netlist, flat
timing in both modes at SS_aged and FF, the 18 scan and test ports in func
mode at four corners, the clock slew check at four corners, and the hand-off
views checks. The function checks inside the sign-off (bench 16 of 16,
coverage, mutants) passed on the new RTL, and so did equivalence, gate-level
simulation and crossings.

rel-3's skew is 20 ps above rel-1's and rel-2's. Its ECO split leaf nets in
the first two rounds (77 clock pins up to 56.2 ps after the route). A probe
outside the flow (the clock report's timing of rel-3's final database and
SPEF at SS_aged, with each register clock pin's chain of drivers written
out) sorted the 11,028 register clock pins by the slew splits
(``clkbuf_slew_*``) between each pin and its clock gate. A split counts as
the tree's when its buffer is already in ``4_cts.def`` (58 such buffers,
made by the slew repair after the tree), and as the ECO's otherwise:

.. list-table::
   :header-rows: 1

   * - splits between pin and gate
     - pins
     - earliest, mean, latest (ps)
   * - none
     - 10,252
     - 408.3, 447.6, 472.2
   * - one of the tree's
     - 386
     - 447.7, 466.5, 486.7
   * - two of the tree's
     - 3
     - 439.3, 442.0, 447.4
   * - one of the ECO's
     - 380
     - 445.6, 466.3, 485.5
   * - one of the ECO's under one of the tree's
     - 7
     - 493.7, 500.3, 508.9

The earliest pin (``u_decode.g_prior_shadow[5].word_q[17]``, 408.3 ps)
has no split below its gate. The seven latest pins hang on ECO splits
(``clkbuf_slew_85``/``86`` and ``75``/``76``) under the tree's splits
``clkbuf_slew_13`` (lane 1, stage 7 gate) and ``clkbuf_slew_6`` (lane 0,
stage 8 gate), and without them the skew would read 78.4 ps. A single
split of either kind puts its pins about 19 ps after the unsplit mean. The
flow was not changed for this.

Trials on the trunk ECO's stop
------------------------------

Trial pa ran the first pass on rel-3's ``6_fill.odb`` with ``pin_access``
ahead of the blockages. It stopped with the same DRT-1231 line, so that
change was not kept. Trial pr ran the next pass with the cell of such a pin
left open (no blockage over its box and 0.2 um around it), and stopped on
the same pin again. Trial pn, the form now in the flow, routes the net of
such a pin again as a neighbour in the next pass. Its second pass went past
that pin and stopped later, on another fixed net's pin::

    [flow] pass 1: the router stopped (DRT-1231) at u_ingest.fifo_mem_q\[597\]$_DFF_P_/D, whose net net12678 the next pass routes again
    [flow] pass 2: the router stopped (DRT-1231) at u_transpose.g_shift\[7\].plane_q\[2\]$_DFF_P_/SI, whose net _12945_ the next pass routes again

    [flow] pass 3: 212 of 995 trunk nets and 3 neighbours to route
    [flow] pass 3: 46 trunk nets below M6 away from their pins, 6 markers on 12 nets, 1267 s

The third pass, with both nets, routed: 46 trunk nets were left below M6
(212 before) and 6 router markers on 12 nets, for the next passes to mend.
Passes 4 and 5 of the trial (12 threads, the seven-pass script) left 22
and then 16 trunk nets below M6, with one marker on two nets after each; the
trial was not taken further, and its trunk wire below M6 was not measured by
the trunk layer check. Two passes were spent on the stops, so the trunk ECO
now has seven passes.
Why the router finds no access point where the database holds one was not
found.

Run rel-4 was started from ``281260f`` (the ``pin_access`` change) and
stopped by hand during placement, when trial pa failed.

Run rel-5
---------

``SIGNOFF_ARGS=--record make signoff THREADS=12 RUN=rel-5`` in a fresh clone
of ``f9de4d5`` with an empty build folder and home, uninterrupted, the first
run with the ECO's clock slew count and the trunk ECO's seven passes. Stage
times: place 420 s, clock tree 280 + 147 s, global route 173 s (overflow 0),
detailed route 1,081 s (0 violations), ECO rounds 1 to 3 1,114, 1,131 and
78 s, fill 39 s, trunk ECO passes 398 to 787 s each (3,467 s in all), final
database 246 s, sign-off command 683 s.

The ECO's first round counted 59 clock pins over 45 ps at SS_aged (worst
52.1 ps, ``u_decode.g_region_live[5].shadow_bits[238]/CLK``) among its
violations, and split 17 leaf nets, after which no clock pin was over the
limit. The second round repaired hold at FF, and the third found nothing
left, so rounds 4 and 5 did not run::

    [flow] round 1: hold at SS_aged, hold at SS, hold at FF, slew or capacitance, 59 clock pins over the clock slew limit
    [flow] clock slew repair round 1: 0 resized, 17 split, 0 port buffers
    [flow] round 3: no setup, hold, slew or capacitance violation left

No trunk ECO pass stopped on a pin without access point:

.. list-table::
   :header-rows: 1

   * - pass
     - trunk nets below M6 after it
     - router markers
   * - before
     - 205
     -
   * - 1
     - 84
     - 3 on 6 nets
   * - 2
     - 38
     - 0
   * - 3
     - 22
     - 0
   * - 4
     - 11
     - 0
   * - 5
     - 7
     - 0
   * - 6
     - 5
     - 0
   * - 7
     - 5
     - 0

``trunk_final.tcl`` took pass 7's database, found 70,344 wires as in the
filled layout and 208 nets routed again, and the own trunk layer check
then read 5.5 um on five nets (``clknet_balance_239``, ``240``, ``241``,
``332``, ``361``, 1.2 to 1.7 um each on M3 and 0.2 um on M5). Passes 6 and
7 left the same five nets.

The sign-off command gave ``SIGNOFF FAIL`` with 27 checks passed, and its one
failed item was ``frozen``'s::

    fail pending/run : nothing fails under the pending row scone_sdm:frozen:run: remove the row

The frozen check's own items passed (netlist, base layers, pins and
outline unchanged, 205 nets rerouted). The row, written for rel-3, was
removed (commit ``1436131``). The flow's timing after the trunk ECO read
hold -0.8 ps at FF, and the sign-off command read +0.5 ps on the same
layout.

Run rel-6
---------

``SIGNOFF_ARGS=--record make signoff THREADS=12 RUN=rel-6`` in a fresh clone
of ``1436131`` (rel-5's inputs with the stale pending row removed) with an
empty build folder and home, uninterrupted. The sign-off command gave
``SIGNOFF PASS`` with 28 checks passed and 6 not applicable (lock,
antenna, rebuilt, levels, faults, record), and the run's figures were
recorded in ``runs/signoff.csv``. Excerpts of its reports are in
``runs/rel6_excerpts.txt``.

Up to the detailed route rel-6 repeated rel-5 exactly (``6_route.odb`` and
the route's SPEF byte for byte, but for the SPEF's date). The ECO's first
round then touched 3,895 nets against rel-5's 3,898, with the same repair
messages, and the layouts differ from there; why was not found. The ECO
again counted 59 clock pins over 45 ps and split 17 leaf nets, and its third
round found nothing left. The trunk ECO left router markers after passes 1
to 6 (1, 3, 3, 2, 2 and 2), and its seventh pass, which routes only the nets
of the last markers with nothing blocked, left none:

.. list-table::
   :header-rows: 1

   * - pass
     - trunk nets below M6 after it
     - router markers
   * - before
     - 205
     -
   * - 1
     - 84
     - 1 on 2 nets
   * - 2
     - 36
     - 3 on 5 nets
   * - 3
     - 19
     - 3 on 5 nets
   * - 4
     - 9
     - 2 on 3 nets
   * - 5
     - 4
     - 2 on 3 nets
   * - 6
     - 2
     - 2 on 3 nets
   * - 7
     - 1
     - 0

.. list-table::
   :header-rows: 1

   * - figure
     - rel-5
     - rel-6
   * - sign-off verdict
     - SIGNOFF FAIL, 27 passed (stale pending row)
     - SIGNOFF PASS, 28 passed
   * - setup at SS_aged
     - +14.9 ps
     - +14.2 ps (``u_lane0.u_class.g_three.class_metric[30]`` to
       ``u_lane0.s7_state_metric[39]``)
   * - hold at FF, TT, SS, SS_aged
     - +0.5, +6.3, +14.4, +15.7 ps
     - +4.3, +7.7, +12.5, +13.7 ps (FF: ``u_lane1.s5_score_q[398]`` to
       ``u_lane1.u_class.g_three.class_pass[131]``)
   * - data slew, worst at SS_aged
     - 68.5 ps
     - 69.8 ps (``_75586_/A``)
   * - clock slew, own check at SS_aged, SS, TT, FF
     - 43.1, 42.1, 38.4, 38.1 ps
     - 44.5, 43.3, 39.1, 37.9 ps (worst
       ``u_decode.g_region_live[3].shadow_bits[146]/CLK``)
   * - trunk wire below M6, own check
     - 5.5 um (5 shapes)
     - 3.2 um (3 shapes on ``clknet_leaf_15_core_clk``,
       ``clknet_balance_332`` and ``clknet_balance_361``)
   * - ``core_clk`` skew at SS_aged, own clock report
     - 101.2 ps
     - 101.2 ps (aim 80 ps)
   * - power, IR drop VDD
     - 84.35 mW, 9.26 mV
     - 84.35 mW, 9.26 mV (1.32%)
   * - instances, wire
     - 70,581, 430,941 um
     - 70,582, 430,948 um

The trunk ECO took FF hold from +4.3 to +3.7 ps on the flow's timing,
and the sign-off command read +4.3 ps. Every other own check passed: floorplan
targets, SLVT (1.01% of 70,590), scan shift through the eight chains of the
final netlist, flat timing in both modes at SS_aged and FF, the 18 scan and
test ports in func mode at four corners, the clock slew check at four
corners and the hand-off views checks.

The same probe as for rel-3 sorted rel-6's 11,028 register clock pins by
the splits below their clock gate (58 of the tree's):

.. list-table::
   :header-rows: 1

   * - splits between pin and gate
     - pins
     - earliest, mean, latest (ps)
   * - none
     - 10,332
     - 409.4, 448.7, 475.0
   * - one of the tree's
     - 386
     - 449.1, 469.0, 488.4
   * - two of the tree's
     - 3
     - 439.4, 442.3, 448.0
   * - one of the ECO's
     - 300
     - 447.2, 469.8, 487.6
   * - one of the ECO's under one of the tree's
     - 7
     - 496.4, 502.5, 510.6

The seven latest pins hang on ECO splits under ``clkbuf_slew_6`` (lane 0,
stage 8 gate) and ``clkbuf_slew_13`` (lane 1, stage 7 gate), as in rel-3,
and without them the skew would read 79.0 ps.

``signoff run signoff/scone_sdm.toml --release`` on rel-6's results in its
clone, against the figures that rel-6 recorded, gave ``SIGNOFF PASS`` with
29 passed (record among them).

Not checked: the ECO's lack of repeatability from the same routed database
was not traced, and the trunk ECO's effect on hold is not repaired by any
stage.

Trials on the clock slew split
------------------------------

A split below a leaf buffer puts its registers one stage, some 19 ps, behind
the other registers of the clock gate's group, which the tree balanced as a
whole. In rel-6 the seven latest pins hung on such an ECO split under a split
of the tree's own slew repair. The trials below gave the farther half of the
loads to a copy of the leaf buffer on the same input net instead, so that the
moved registers keep their depth. Each started from rel-6's databases (the RTL
of ``81c2463``), and the skew is the own clock report's ``core_clk`` figure
over registers and SRAM clock pins at SS_aged. rel-6 read 60.9 ps on
``4_cts.odb`` (placement parasitics) and 100.7 ps on ``6_fill.odb``.

.. list-table::
   :header-rows: 1

   * - trial
     - copies made by
     - start, threads
     - skew at SS_aged
   * - t1
     - tree stage and ECO, buffers
     - ``3_repair.odb``, 8
     - 156.5 ps on ``4_cts.odb``
   * - t2
     - tree stage and ECO, buffers and clock gates
     - ``3_repair.odb``, 6
     - 84.9 ps on ``4_cts.odb``
   * - t4
     - tree stage and ECO, buffers not driven by a clock gate
     - ``3_repair.odb`` (placed again at 3 threads), 3
     - 101.6 ps on ``4_cts.odb``
   * - t3
     - ECO only, buffers
     - ``6_route.odb``, 12
     - 77.3 ps after ECO round 1, 170.1 ps after round 3
   * - t5
     - ECO only, buffers driven by a buffer
     - ``6_route.odb``, 3
     - 77.8 ps after ECO round 1, 128.5 ps after round 2

In t1 the tree stage's copies hung a second BUFx16f on clock gate outputs.
An ICGx3 cannot drive two, so their nets read 46 to 66 ps, and each round
then split below the gate, which stacked stages on those groups (latest pin
535.5 ps). Copying the gates as well (t2) kept their slews down but left the
tree 24 ps worse than rel-6's. t4 copied only buffers driven by a buffer and
still read 101.6 ps. The ECO-only trial t3 met the aim after its first
round, in which it copied 18 leaf buffers and left no clock pin over 45 ps.
The copies had loaded the nets above them, though, and after the ECO's own
route the second round copied buffers up to the root buffer on the
``core_clk`` port (147.9 ps at the copy's input, so a port buffer was added)
and the third split below four clock gates whose outputs read 46 to 75 ps
with a second BUFx16f on them. The group behind ``g_region_shadow[29]``
ended 136 ps late. t5 copied only buffers driven by a buffer, so that no
copy lands on a gate output or the port net. Its first round again met the
aim, but the copies loaded the first buffer below three gates
(``clknet_0`` nets at 47 to 48 ps), which the second round could only split
below, and those groups moved a stage later (latest pin 524.4 ps against
484.1 ps after round 1). Every variant met the aim only until the copies'
extra load reached a net whose driver cannot be copied without moving a
whole group. The copies were therefore taken out of the flow again (commit
``1f3faec``), and run rel-7 repairs clock slew as rel-6 did. The ECO-only
copy of t3 is at commit ``29515f5``; t1, t2, t4 and t5 were edits in trial
clones and are described here only. Not tried: a copy of smaller drive, or
repairing the tree stage to a slew margin so that the ECO has fewer leaves
to split.

Run rel-7
---------

``SIGNOFF_ARGS=--record make signoff THREADS=12 RUN=rel-7`` in a fresh clone
of ``1f3faec`` (the RTL of ``0553c36``, the flow of rel-6) with an empty build
folder and home, uninterrupted (22:28 to 01:53). The sign-off command gave
``SIGNOFF FAIL`` with 27 checks passed: its clocks check failed the
``core_clk`` port skew at SS_aged (61.9 ps, limit 50 ps) and at SS (57.9 ps),
both on ``err_packet``, which arrives at 442.4 ps against a port register
mean of 504.3 ps. Everything else passed: setup +7.7 ps at SS_aged, hold
+4.4 ps at FF, clock slew at TT 37.4 ps, IR drop 9.24 mV (1.32%), power
84.27 mW, 0 router violations, DRC, LVS, equivalence and the gate-level
simulation. The figures are in ``runs/rel7_excerpts.txt``; ``runs/signoff.csv``
still holds rel-6's, since rel-7 did not sign off.

Of the own checks, floorplan targets, SLVT (0.81%), scan shift on the final
netlist, flat timing, port timing and the views check passed. Four failed:

- Clock report: ``core_clk`` skew 289.4 ps at SS_aged (registers 124.9 ps,
  SRAM clock pins 247.4 ps). The first buffer of the SRAM clock chains of
  ``u_lb1`` and ``u_lb3`` took their head buffers off the slow tap net
  ``delaynet_32_core_clk`` and measured under 5 ps, so the chains got 14 and
  15 more stages and arrived at 609.3 and 625.6 ps against 420.3 ps on the
  tree (731.7 ps on the final layout). Commit ``093bbbf`` takes a stage as at
  least 15 ps; trial t6, the tree stage of rel-7's placed database with it,
  gave 5 more stages each and arrivals of 441.7 and 439.4 ps (SRAM skew
  63.3 ps on ``4_cts.odb``). No layout run has that change yet.
- ``err_packet`` hangs alone on ``clkbuf_2_1__f_core_clk_regs``, a BUFx16f
  that also drives balancing chains, so the balancing cannot delay its group
  (361.1 ps after balancing against a target of 416.0 ps). In rel-6 it sat on
  a leaf buffer of its own. This sets both the port skew miss and the early
  end of the register skew; no fix was tried.
- Clock slew at all four corners: the check stops on ``clknet_slew_53``,
  which has no parasitics. It is the output of ``clkbuf_slew_53``, a tree
  stage split buffer whose loads were later moved, and it has no load and
  no wire. The check does not time the other pins when this happens.
- Clock trunk layers: 4.5 um in five shapes below M6 outside pin access
  (rel-6: 3.2 um), and ``clknet_slew_53`` again, as a trunk net with neither
  wires nor guides.

The ECO split seven leaf nets in its first round (rel-6: 17). The register
skew on ``4_cts.odb`` was 146.4 ps, against 60.9 ps in rel-6, before any ECO
split, so the layout of the new netlist brought these faults, not the ECO.
Not done in this run: the trunk ECO's effect on hold was not repaired, and
no cause was traced for the unloaded split buffer.

With the two port skew items added to ``signoff/pending``, ``signoff run
signoff/scone_sdm.toml --only clocks`` on rel-7's results gave ``OPEN`` for
the clocks check (18 of 20 items passed, both failures on the pending list).
Its clock slew items are still ``slew/func/TT`` and ``slew/shift/TT`` only,
so the ``tool:`` row stays.

Trials on the tree stage after rel-7
------------------------------------

Each trial ran the tree and repair stages (``make cts``) of a clone on a copy
of rel-7's synthesis, technology and placed databases, so that the placement
is exactly rel-7's, and was judged with ``scripts/clock_report.tcl`` on
``4_cts.odb`` (placement estimates, SS_aged).

The two SRAM chains that came out 14 and 15 stages too long had a simpler
cause than a hidden stage delay. The slew repair after the balancing split
``delaynet_32_core_clk`` under the heads of ``u_lb1`` and ``u_lb3``, but the
chain growth hung the next buffer on the stored tap net, which passed the
split buffer by. That left ``clkbuf_slew_53`` with no load (the net on which
the own clock slew check and the trunk layer check stopped) and measured a
stage as 5.0 ps. Commit ``ee59394`` grows each chain on the net that drives
its head at that moment, gives ``err_packet``, which shared a trunk net with
six buffers, a leaf buffer of its own, and stops the clock tree, repair and
ECO stages on any clock buffer that drives nothing. That stop fails on
rel-7's ``4_cts_built.odb`` (``1 clock buffers drive nothing:
clkbuf_slew_53``) and passes on rel-6's.

In t7 (commit ``ee59394``) the SRAM clocks arrived at 404.5 to 416.3 ps on the
tree and the lowest group mean after the balancing was 405.0 ps, against
354.4 ps with ``err_packet`` stuck on its trunk. The register skew was still
74.0 ps. Inside one clock gate the leaves spread over up to 49.0 ps
(``u_lane1.u_state.u_stage8``), because each split of the tree stage's slew
repair puts its registers a stage behind the other leaves of that gate, and
the balancing only sees the gate's mean. The latest register,
``fifo_data[18]`` (469.5 ps), sat behind ``u_ingest.u_head_gate``, which the
slew repair after the balancing had moved a stage down by splitting its
balanced net.

t8 first brings the leaves behind each gate to the gate's latest leaf, with
BUFx2 chains in front of the early leaf buffers, and repairs the slew that the
taps add before the balancing instead of only after it. The first version
chased a new latest leaf in every round (127 leaves delayed in round 3), so
the target of each gate is now fixed in the first round. With that, the
widest leaf spread under a gate fell from 48.2 to 23.7 ps and the register
skew from 74.0 to 52.8 ps (commit ``2025c28``, which also lets an SRAM chain
grow to 24 stages, since in t8 the SRAM tapped at 106.5 ps needed 17).

.. list-table:: Tree stage on rel-7's placement, ``4_cts.odb``, SS_aged
   :header-rows: 1

   * - database
     - ``core_clk`` registers, min / mean / max (ps)
     - register skew (ps)
     - SRAM clock pins (ps)
     - setup SS_aged / hold FF before the ECO (ps)
     - instances
   * - rel-7
     - not kept
     - 146.4
     - 609.3 and 625.6 for ``u_lb1`` and ``u_lb3`` on the tree
     - +12.2 / -1.4
     - 69,164
   * - t7
     - 395.5 / 425.0 / 469.5
     - 74.0
     - 405.4 to 424.2
     - +12.2 / -2.9
     - 68,696
   * - t8
     - 428.7 / 456.0 / 481.5
     - 52.8
     - 418.1 to 463.0 (one chain capped at 16 stages)
     - +10.3 / -5.1
     - 70,428

The leaf chains and the later target cost some 1,700 instances and 31 ps of
mean latency. t8 was not carried past the tree stage, and ``2025c28`` with
the chain limit of 24 was first run in rel-8. The ECO's clock slew splits,
which added 40 ps of skew in rel-6, are not balanced by any of this.

Run rel-8
---------

``SIGNOFF_ARGS=--record make signoff THREADS=12 RUN=rel-8`` in a fresh clone
of ``2025c28`` (the RTL of ``0553c36``) with an empty build folder and home,
uninterrupted (03:12 to 06:47). A first start on ``ba37d05`` was stopped in
its routing stage, to take the leaf balancing of trial t8 into the run. The
trunk ECO has nine passes from ``ba37d05`` on.

The clock tree stage gave ``err_packet`` its own leaf buffer, grew every SRAM
chain on the net driving it, and left no clock buffer without a load. The
clock report read the ``core_clk`` skew at each stage:

.. list-table:: ``core_clk`` skew over registers and SRAM clock pins, SS_aged
   :header-rows: 1

   * - database
     - parasitics
     - skew (ps)
     - latest clock pin
   * - ``4_cts.odb``
     - placement estimate
     - 52.8
     - ``u_lane1.u_state.leaf_metric[54]``, 481.6 ps
   * - ``6_route.odb``
     - extracted
     - 62.8
     - ``u_lane1.u_state.leaf_metric[50]``, 464.7 ps
   * - ``6_eco.odb`` after round 1
     - extracted
     - 76.1
     - ``u_decode.g_region_live[0].shadow_bits[83]``, 478.3 ps
   * - ``6_fill.odb``
     - extracted
     - 76.3
     - ``u_decode.g_region_live[0].shadow_bits[83]``, 478.6 ps
   * - ``final.odb``
     - extracted
     - 76.9
     - ``u_lb0.u_mem/clk``, 479.2 ps

The ECO split eight leaf nets in round 1 and one in round 4, which added
14 ps, and the skew stays within the aim of 80 ps (rel-6: 100.7 ps on
``6_fill.odb``). Setup is +25.3 ps at SS_aged and hold +4.1 ps at FF in the
sign-off, with 4,076 hold buffers (rel-7: 3,616). Every clock pin is at most
43.0 ps at SS_aged (41.4 at SS, 37.4 at TT and FF) in the own check, and the
``core_clk`` port register skew is 8.9 ps at SS_aged.

The sign-off command gave ``SIGNOFF FAIL`` with 27 checks passed. Its clocks
check passed 20 of 22 items, and the two failures were its own::

    fail pending/port_skew/func/SS_aged/core_clk: nothing fails under the pending row scone_sdm:clocks:port_skew/func/SS_aged/core_clk: remove the row
    fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row scone_sdm:clocks:port_skew/func/SS/core_clk: remove the row

The rows were those of rel-7's port skew misses, and they were not taken out
before the run. They were removed afterwards, with the rows of the clock
report and the clock slew check, which pass. ``signoff run
signoff/scone_sdm.toml -j 12 --record`` on rel-8's results, in a clone of
``2025c28`` with only ``signoff/pending`` changed and an output folder of its
own, then gave ``SIGNOFF PASS`` with 28 checks passed (clocks 20 of 20).
Without ``--record`` the same command gave ``SIGNOFF FAIL`` on the record
check alone (``excepted_endpoints: 356, recorded as 354``), because
``runs/signoff.csv`` holds rel-6's figures. The clocks check still times
clock slew at TT only (items ``slew/func/TT`` and ``slew/shift/TT``), so the
``tool:`` row stays.

The own clock trunk layer check failed with 16.4 um of trunk wire in 22
shapes on M3 to M5 outside pin access (rel-6: 3.2 um, rel-7: 4.5 um). The
leaf and gate balancing chains made the trunk nets 1,463, against 904 in
rel-7, and the first pass had 224 of them below M6 (rel-7: 190). The router
stopped with DRT-1231 on ``u_decode.g_region_live[3].shadow_bits[216]/SE``
in passes 1, 3, 5 and 7. Each time the next pass routed its net
(``net32479``) as a neighbour and went through, but the pass after that
dropped it and stopped again::

    [flow] pass 2: 67 trunk nets below M6 away from their pins, 3 markers on 5 nets, 762 s
    [flow] pass 4: 41 trunk nets below M6 away from their pins, 2 markers on 3 nets, 519 s
    [flow] pass 6: 23 trunk nets below M6 away from their pins, 3 markers on 5 nets, 538 s
    [flow] pass 8: 16 trunk nets below M6 away from their pins, 2 markers on 3 nets, 445 s

``trunk_final.tcl`` took pass 9's database with 17 trunk nets below M6.
Commit ``a95e393`` routes a net that once stopped the router as a neighbour
in every later pass. Trial t9 ran the trunk ECO with it on a copy of
rel-8's filled layout at 3 threads: pass 1 stopped on the same pin, pass 2
left 67 nets as in rel-8, and pass 3 routed with ``net32479`` and one marker
net as neighbours and left 41 nets, the count that rel-8 reached only in
pass 4. The trial was stopped after pass 3, and no layout run has the change.

Not done in this run: the integration notes and ``runs/signoff.csv`` keep
rel-6's figures, since rel-8 did not sign off, and the trunk ECO's effect on
hold was not repaired (hold +4.1 ps at FF on the final database).
