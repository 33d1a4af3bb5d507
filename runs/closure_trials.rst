Closure trials
==============

These runs took the misses of run full-8 one class at a time. Each was run
on a copy of a database from run base-9, which repeats full-8's flow on
commit ``636a8f5`` (the committed flow with the die-area goal added) from an
empty build folder. The trials change one stage and are judged there, at 4
to 6 threads. The closing run is recorded in ``full_pass.rst``.

Run base-9
----------

``make signoff THREADS=8`` in the working checkout. Its ECO stage started
from an edited script and stopped, so the ECO and everything after it were
run again from a separate checkout of ``636a8f5`` on the same build folder.
Sign-off gave ``SIGNOFF OPEN``, 25 passed, with routing, clocks and
electrical open: 2 M2 spacing markers (one at each metric B west edge),
``err_packet`` 54.9 ps after the port registers' mean at SS_aged, and 21
data pins over 70 ps at SS_aged and 11 at SS (worst 78.7 ps at
``place26930/A``). The own clock trunk layer check failed. Setup was +22.5 ps
and hold +8.1 ps.

The clock report on base-9's databases (``scripts/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (``4_cts.odb``, placement estimate)
     - final (``final.odb``, extracted)
   * - ``core_clk`` registers and SRAMs at SS_aged (ps)
     - 297.1 to 419.2, skew 122.1
     - 292.2 to 393.7, skew 101.5
   * - ``core_clk`` skew at FF (ps)
     - 73.1
     - 65.1
   * - hold buffers
     - 10,475 (7,980 on scan inputs, 510 on SRAM inputs)
     - 11,452 (8,595 on scan inputs, 557 on SRAM inputs)

The per-gate latencies showed the cause. Of the 11,036 ``core_clk`` pins,
10,777 are behind one of 105 clock gates. Inside one gate the tree builder
balanced the registers well (median spread under 1 ps a leaf), but the gates'
mean latencies ranged from 302 to 417 ps at SS_aged. The chains, stitched by
location, passed from one leaf buffer to another at almost every flip-flop,
so nearly every scan input saw the skew between two gates, and with the
10 ps hold margin on top of the SDC's 8 ps of uncertainty nearly every scan
input needed a buffer at FF.

Clock tree trials
-----------------

Each trial ran the clock tree stage on base-9's ``3_repair.odb``.

cts-b1
    A BUFx2 chain in front of each gate and each ungated leaf buffer, sized
    from one measured stage. Stopped by hand: a stage that measured short
    let some groups take 12 buffers, and the skew rose to 153 ps.
cts-b2
    The chains grow in rounds, never more stages than the lead allows at
    15 ps a stage. The group means then lay within 375.9 to 401.2 ps, but
    the SRAM taps were taken from the new chains, and the slew repair then
    split those nets, so about 340 registers ended at 450 to 527 ps. 9,514
    hold buffers (7,756 HB4xp67).
cts-b3
    The balancing chains are never tapped. Skew 57.3 ps over registers and
    SRAMs at SS_aged (placement estimate), 8,234 hold buffers with the
    10 ps margin.
cts-b4
    Hold margin 3 ps. 6,322 endpoints failed hold before repair, and 5,436
    buffers were inserted. Global route of this tree (trial grt-b4, with M2
    and M3 blocked in the pin-edge halos): 0 overflow, setup +5.2 ps at
    SS_aged, 74,153 instances.
cts-b5
    Scan chains put in order leaf by leaf after the tree. The first two
    attempts stopped in ``repair_design`` with signal 11: the chains had
    been rewired and 3,253 unloaded buffers removed under the live timer.
    The repairs now run in a session of their own
    (``flow/openroad/cts_repair.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - base-9
     - cts-b3
     - cts-b4
     - cts-b5
   * - hold endpoints failing before repair
     - 7,253
     - 10,021
     - 6,322
     - 2,470
   * - hold buffers inserted
     - 10,475
     - 8,234
     - 5,436
     - 2,070
   * - ``core_clk`` skew at SS_aged, registers and SRAMs (ps)
     - 122.1
     - 57.3
     -
     - 58.3
   * - ``core_clk`` skew at FF (ps)
     - 73.1
     - 40.8
     -
     - 40.9
   * - setup WNS after the tree, SS_aged (ps)
     - -20.9
     - -
     - +5.5
     - +1.5
   * - instances after the tree (taps not counted)
     - 78,686
     -
     -
     - 69,050

``tests/scan/run.sh`` on cts-b5's database shifted all eight reordered
chains (3,000 cycles, every chain PASS). The cts-b3 endpoint count is higher
than base-9's because its 10 ps margin was measured on a tree whose gates
had been moved to one latency, which put every scan input within a few ps of
the margin. Of the 2,070 buffers of cts-b5, 695 end at scan inputs, 1,119
register to register and 112 at SRAM inputs.

Clock trunk layers
------------------

The trunk nets of base-9's ``5_grt.odb`` (511 nets) were routed alone, with
the guides of every other net cleared and those nets marked special: 0
markers in 8 minutes at 3 threads, but the own check still found 851.8 um
below M6 outside pin access (534.0 um on M5) on 153 nets. The router leaves
the M6 and M7 guides with or without other nets, so the misses are not
caused by congestion.

ECO trials
----------

eco-b1 ran the ECO of commit ``ae42952`` (slew repaired 10% under the limit
in that version) on base-9's ``6_route.odb`` and its SPEF, at 6 threads. The
first round found 93 slew violations, inserted 87 buffers and 11 hold
buffers, touched 391 nets and routed them again in 33 minutes. The router's
first pass reported 27,541 markers, as in base-9's own ECO (27,293), which
the later passes brought down to 2. After the round the flow's extracted
timing still had 14 data pins over 70 ps, the worst ``place26930/A`` at
78.9 ps (sign-off had 78.7 ps there in base-9), behind a BUFx2 that drives a
47 um wire. The resizer had passed these pins on its own wire estimates.

On that database, ``repair_data_slew`` (one size up for each buffer or
inverter that drives a pin over 63 ps, on the SPEF) sized 36 drivers in two
rounds and left no data pin over 70 ps; the pins left over 63 ps are driven
by flip-flops. A second round with the resizer's slew margin at 20% found
519 violations on its own estimates and inserted 645 buffers on 507 nets
before the data slew sizing, which then found nothing left. That round was
stopped during routing. The closing run uses the 20% margin, and the sizing
came after it (commit ``23e9219``), so the closing run does not have it.

Scan port budget
----------------

The flow's repair SDC now gives the scan ports the shift budget (commit
``480d3b4``). On base-9's placement ``scan_in[1]`` to its first flop was
then required at 9,943 ps and ``scan_out[3]`` at 5,970 ps, against 500 ps
before. The buffers saved were not fully counted: on the final layouts the
buffers next to the 16 scan ports, up to the boundary gates, numbered 21 in
base-9 and 24 in full-9-eco, and the wire buffers between the gates and the
chain ends were not counted, so no saving can be claimed from this change.

Second pass
-----------

Run full-9-eco left one setup miss (-1.6 ps), two data pins over the slew
limit, the clock trunk layer check and the skew aim. The trials below were
each run on a copy of full-9's or full-9-eco's databases in a checkout of the
trial's own commit, at 4 to 8 threads. Run full-10 (a clean clone of
commit ``d1d94d7``) was stopped in its first ECO round once t1 showed that
its trunk repair stage broke the sign-off. The closing run of this pass is
full-11 (``closing_run.rst``).

ECO trials
~~~~~~~~~~

Both misses of full-9-eco came from the ECO's second round. Its
``repair_design``, asked for 20% under the slew limit, buffered 71 nets on
its own estimates (the log shows ``EST-0027``, no estimated parasitics, so
new nets are timed without wire). Two of its buffers (``wire43013`` and
``wire43014``) added 30 ps to the one path that then missed setup, and the
net behind another (``wire42998``) read 73.6 ps once routed. The data slew
sizing that followed saw nothing left, because it timed the new nets the
same way.

e1
    ECO of commit ``d945c82`` on full-9's route, followed by fill, views and
    sign-off. Each round sizes the drivers of data pins over 56 ps first, on
    the extracted wires (one drive strength up in the cell's own family,
    registers excepted), and only then buffers, to 20% under the limit in
    the first round and to the limit itself after it. Setup is repaired to a
    10 ps margin. The first attempt stopped in the ECO's route with
    ``DRT-0218`` (guide not connected) on the output net of a scan flop that
    the sizing could have changed, so registers now keep their size.
e2
    As e1, with the hold margin at 6 ps in the ECO and clock nets split in
    the first round only.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless stated)
     - full-9-eco
     - e1
   * - setup, func SS_aged (ps)
     - -1.6
     - +24.1
   * - hold, worst corner (ps)
     - +2.0
     - -3.7 (FF, 2 scan inputs)
   * - data pins over 70 ps
     - 2 at SS_aged, 1 at SS
     - 0
   * - flow's own figures after each ECO round: setup SS_aged / hold FF (ps)
     - 18.6 / -2.8, then -1.6 / +1.2
     - 23.1 / hold at FF failing, 18.7 / -2.5, 24.1 / -3.8
   * - hold buffers added in the ECO rounds
     - 268
     - 233, 35, 70
   * - ``core_clk`` skew at SS_aged, own clock report (ps)
     - 86.1
     - 84.6

The hold miss of e1 came from its third round. Its clock slew repair, which
aims 2 ps under the limit, split three leaf nets for pins between 43 and
45 ps. The new nets were timed without wire until the route, and after the
route the two scan inputs behind them (``u_lane1.s5_score_q[235]/SI``, fed
straight from ``u_lane1.u_class.g_three.class_metric[82]``) missed hold by
up to 3.7 ps at FF. The flow's own report after each round showed the same
pattern, a hold repair to +3 ps followed by -2.5 to -3.8 ps after the route.

Clock tree trials
~~~~~~~~~~~~~~~~~

The group means of full-9 were read with the clock tree stage's own grouping
(one group for each clock gate and each ungated leaf buffer) by a scratch
script on ``4_cts.odb`` (placement estimate), ``5_grt.odb`` (global-route
estimate) and ``final.odb`` (extracted). Three causes stood out:

- Every ungated leaf of ``core_clk`` (for example
  ``clkbuf_leaf_1_core_clk_regs``, 376.0 ps on the final layout) had a dummy
  load of the tree builder on its net, which ``group_head_usable`` took for a
  buffer, so these leaves were never balanced. They set the minimum.
- The SRAM taps were connected after the balancing. The four
  ``u_decode.g_prior_shadow`` gates behind ``delaynet_13_core_clk``, where
  ``u_lb1`` and ``u_lb3`` are tapped, came out at 455 to 463 ps on
  ``4_cts.odb`` against a target of 413.5 ps.
- Inside some gates the registers lie in two places: the 48 registers of
  ``u_decode.g_region_shadow[26]`` spread over 56.8 ps on the final layout.
  Balancing whole gates cannot reach this.

c1
    Every leaf buffer and every gate that drives registers itself taken as a
    group. Stopped after the tree: 1,253 groups took 3,297 buffers, and the
    group means spread from 294.5 to 432.7 ps, because registers that hang
    on a net with other buffers could not be balanced at all.
c2
    Gate groups, balanced after the SRAM taps. Its databases were deleted by
    mistake before they were read, so no figure is kept.
c3
    c2 with dummy loads no longer counted as buffers. Kept in commit
    ``5ee4eaa``.
c4, c5
    SRAM chains grown and split nets made before the balancing. The splits
    moved the balancing target from 415.6 to 442 ps, and in c5 the chains
    grown after the splits measured 5 ps a stage on three taps whose net had
    been split, and arrived at 528 to 618 ps. Dropped.
c6
    c3 with sizing only after the balancing (no splits in the tree stage or
    its repairs). Skew 74.9 ps after the tree and 92.1 ps at global route,
    with 2,425 hold buffers after the tree. Dropped.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` registers at SS_aged, scratch script (ps)
     - full-9
     - c3
     - c6
   * - after the tree, placement estimate
     - 382.2 to 463.7, skew 81.5
     - 404.7 to 463.4, skew 58.7
     - 388.5 to 463.4, skew 74.9
   * - global route estimate
     - 385.7 to 471.0, skew 85.3
     - 396.8 to 471.6, skew 74.8
     - 379.5 to 471.6, skew 92.1
   * - final, extracted
     - 375.8 to 461.9, skew 86.1
     -
     -
   * - setup at global route, SS_aged (ps)
     - +3.1
     - -2.0
     - +3.0
   * - hold buffers after the tree and at global route
     - 1,548 and 112
     - 1,728 and 94
     - 2,425 and 85

In c3 the latest group at global route, ``u_decode.u_gate_prior_live`` (384
registers, 460.7 ps), was within the target after the balancing (427.0 ps on
``4_cts_built.odb``) and moved 34 ps later in the repairs after the tree,
where ``delaynet_29_core_clk``, on its path, was split for slew. That
remains, as does the spread inside the region shadow gates.

Clock trunk repair
~~~~~~~~~~~~~~~~~~

t1
    ``flow/openroad/trunk_repair.tcl`` (commit ``4a51024``) on full-9-eco's
    ``6_eco.odb`` at 4 threads, followed by fill, views and sign-off. The
    stage takes the trunk nets with a wire below M6 away from their pins,
    removes those wires and routes the nets again with the trunk route of
    ``trunk_trial.rst``, every other net held as fixed shapes. Because it
    comes after the last ECO round, no later route touches the trunks.

.. code-block:: text

    [flow] 199 of 937 trunk nets below M6 away from their pins
    [flow] trunk route pass 1: 85 nets below M6 away from their pins
    [flow] trunk route pass 2: 17 of 85 nets
    [flow] trunk route pass 2: 0 nets below M6 away from their pins
    ...
    [flow] trunk route took 3403 s
    [flow] 0 trunk nets left below M6 away from their pins
    PASS  clock_layers: every trunk shape is on M6-M7 or within 1.0 um of a pin

The trunk list has 937 nets, against 511 in the trunk trial, because the
balancing chains and the ECO's splits add nets that reach no register. The
passes after the first route only nets whose pins lie 3 um apart, and the
clustered balancing chains took one or two nets a pass, so 24 passes took
57 minutes at 4 threads.

The own layer check passed, but the sign-off of t1 failed where full-9-eco
had passed:

.. list-table::
   :header-rows: 1

   * - sign-off check
     - full-9-eco
     - t1
   * - routing (router markers)
     - 0
     - 28: Corner_Spacing on M2 (4), M3 (20), M4 (1) and M6 (1); Short on
       M2 (1) and on M6 between ``VDD`` and ``clknet_0_buf_clk``
   * - DRC
     - PASS
     - 8: M2.S.6 (2), M3.S.6 (6)
   * - LVS
     - PASS
     - 2 shorts: ``VDD`` to ``clknet_0_buf_clk``, and
       ``clknet_2_0_0_u_lane0.u_class.g_three.u_stage6.gated_clk`` to
       ``net40805``
   * - setup, func SS_aged (ps)
     - -1.6
     - -2.6

The new markers sit on the rerouted trunk nets and their neighbours. The
stage holds every other net as fixed shapes while the trunks are routed
alone, so the router does not see those nets' own spacing as it sees a
net's in a full route; the exact mechanism was not found. The stage was
reverted (commit ``fe6531b``) and the closing run has no trunk repair. The
trunk layer check therefore stays a listed miss after three attempts: the
M6 and M7 guides of the global route (full-8 and full-9), the trunk-first
route of ``trunk_trial.rst`` (layers met, but only on a trial database and
with a run time of its own), and this repair after the ECO.

Trial e2 was lost
~~~~~~~~~~~~~~~~~

Trial e2 was running when the machine that held it was replaced, and its
databases and logs went with it. No figure of e2 is kept. Its change (hold
margin 6 ps, clock nets split in the first ECO round only) is in the
closing run in a milder form: drivers are still sized in every round, and
after the first round a net is split only where a pin is over the limit
itself (commit ``59b541c``).
