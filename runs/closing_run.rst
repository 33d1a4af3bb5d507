Closing runs
============

Run full-11 is one uninterrupted ``make signoff THREADS=12`` from a fresh
clone of commit ``59b541c`` with an empty build folder and home
(``SIGNOFF_ARGS=--record``). It carries the changes of the second pass
(``closure_trials.rst``): the clock tree balanced with the SRAM taps
connected and dummy loads no longer keeping a leaf out of the balancing
(trial c3), and the ECO in three rounds that sizes drivers on the extracted
wires before it buffers, repairs setup to a 10 ps margin and hold to 6 ps,
and after its first round splits a clock net only where a pin is over the
limit itself.

Run rel-1 is the release run: one uninterrupted ``make signoff THREADS=12``
from a fresh clone of commit ``f785303`` with an empty build folder and
home, followed by ``signoff run signoff/scone_sdm.toml --release`` on its
results. ``f785303`` differs from ``59b541c`` only in records, in
``runs/signoff.csv`` (full-11's figures) and in ``signoff/pending`` (the
rows of full-11). The two runs had the same inputs and still differ slightly
(setup +20.2 against +21.1 ps after the route). The first stage whose output
differs is the repair stage, which read the same ``3_place.odb`` in both
runs (equal SHA-256): its mirroring step reported
``[INFO DPL-0020] Mirrored 19791 instances`` in full-11 and ``19790`` in
rel-1, one buffer (``wire35833``, FN against N in ``3_repair.def``) apart.
The clock tree stage removed that buffer and wrote the same
``4_cts_built.odb`` in both runs, and the repairs after the tree again
differed by one mirrored buffer (``wire39337``), which then reached the
detailed router (``DRT-0186``: 32,154 against 32,155 vertical wires in
track assignment). Two further runs of the repair stage on rel-1's
``3_place.odb`` (2 threads each, side by side, on this machine) both gave
rel-1's ``3_repair.odb`` byte for byte, so the step did not vary between
runs here, and why full-11's mirroring differed was not found. The stamps of
the stages from the clock tree on differ between the two clones only
because ``build/tech/libs.tcl`` holds the absolute build path. Its ECO took the
same three rounds; after them the flow's own timing read +21.5 ps of setup
at SS_aged and +5.0 ps of hold at FF.

Stages of full-11
-----------------

.. list-table::
   :header-rows: 1

   * - stage (12 threads, alone on the machine but for a CI trial run on 3 cores)
     - full-11
   * - placement
     - 12:24 to 12:32 from the start of the technology set-up
   * - clock tree
     - ``core_clk``: 134 groups, 11,028 registers, target 415.6 ps at
       SS_aged, 388 balancing buffers, mean register latency 417.5 ps after
       balancing; 11,253 scan inputs moved and 3,046 unloaded buffers
       removed by the leaf-ordered scan chains; 2,202 hold endpoints, 1,728
       hold buffers; after the repairs setup +12.4 ps at SS_aged, hold
       -1.1 ps at FF
   * - global route
     - 0 overflow; 94 hold buffers; setup -2.0 ps at SS_aged, hold -2.6 ps
       at FF (the same as trial c3)
   * - detailed route
     - 0 router violations, 11 min 15 s; setup +21.1 ps at SS_aged, hold
       -6.5 ps at FF (TNS -124.2 ps)
   * - ECO round 1
     - 571 data pins over 56 ps, 83 drivers sized; 159 buffers on 100 nets
       (20% slew margin); 112 clock pins over 43 ps, 2 clock drivers sized
       and 19 leaf nets split; 513 hold endpoints, 471 hold buffers; 3,325
       nets touched; after it setup +22.2 ps at SS_aged, hold -12.8 ps at FF
   * - ECO round 2
     - 26 drivers sized; clock drivers sized to 43 ps, 1 leaf net split for
       a pin over 45 ps; 73 hold endpoints, 68 hold buffers; 443 nets
       touched; after it setup +20.6 ps at SS_aged, hold -2.0 ps at FF
   * - ECO round 3
     - 19 drivers sized; no clock net split; 21 hold endpoints, mended by
       2 resized cells and no buffer to +5.7 ps (RSZ-0064: not all within
       the 6 ps margin); 194 nets touched; after it setup
       +21.4 ps at SS_aged, hold +4.8 ps at FF, 0 router violations
   * - fill, GDS, views, own checks, sign-off
     - ended 14:22, 1 h 58 min after the start

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - full-9-eco
     - full-11
     - rel-1
   * - verdict
     - ``SIGNOFF FAIL``, 24 passed
     - ``SIGNOFF FAIL``, 25 passed; failed slack and electrical only
       because their pending rows of full-9-eco had nothing under them
     - ``SIGNOFF PASS``, 28 passed, 6 not applicable; the record check
       passes against full-11's figures
   * - setup, func SS_aged
     - -1.6 ps
     - +21.4 ps
     - +21.5 ps
   * - hold, worst corner
     - +2.0 ps
     - +5.2 ps at FF
     - +4.4 ps at FF
   * - data slew
     - 2 pins over 70 ps at SS_aged, 1 at SS
     - 0 pins over; worst 61.5 ps at SS_aged
     - 0 pins over; worst 62.4 ps at SS_aged
   * - clock slew, port skew
     - pass
     - pass (40.6 ps; 6.3 ps)
     - pass (39.8 ps; 6.3 ps)
   * - routing, DRC, LVS
     - 1 router marker in the flow; pass
     - 0 router violations; pass
     - 0 router violations; pass
   * - power, IR drop
     - 84.2 mW; 9.25 mV and 7.51 mV
     - 84.27 mW; ``VDD`` 9.25 mV (1.32%), ``VSS`` 7.51 mV (1.07%)
     - 84.26 mW; ``VDD`` 9.25 mV (1.32%), ``VSS`` 7.51 mV (1.07%)

The sign-off's own lines for full-11::

    FAIL  electrical   17 of 18 items passed, 246 s
            fail pending/slew/*: nothing fails under the pending row scone_sdm:electrical:slew/*: remove the row
    FAIL  slack        64 of 65 items passed, 249 s
            fail pending/setup/func/SS_aged: nothing fails under the pending row scone_sdm:slack:setup/func/SS_aged: remove the row
    SIGNOFF FAIL scone_sdm (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The sign-off's last lines for rel-1, from ``make signoff`` and then from
``signoff run signoff/scone_sdm.toml --release --out build/signoff/release
-j 12`` on its results::

    SIGNOFF PASS scone_sdm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    Missed: clock_layers clock_report
    13 passed, 2 failed

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS scone_sdm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The second and third lines are the project's own checks in ``make
signoff``, which exits with an error because of them. The lock check is not
applicable in a clean clone, where the locked limits are not beside the
checkout; ``make test`` runs it where they are.

Own checks of full-11: floorplan targets, SLVT (0.83% of 69,048), scan
shift through all eight chains of the final netlist, flat timing func SS_aged
(+21.4 / +15.5 ps), func FF (+349.5 / +5.2 ps), shift SS_aged (+683.8 /
+15.5 ps) and shift FF (+846.2 / +5.2 ps), the 18 scan and test ports in
func mode at four corners, and the hand-off views checks pass. The clock
trunk layer check fails (501 shapes, 858.3 um below M6 outside pin access,
for example ``clknet_leaf_23_core_clk`` with 5.66 um on M4 at
(100.92, 55.55) um), and the clock report misses its aim (``core_clk`` skew
81.2 ps at SS_aged over 11,036 register and SRAM clock pins; earliest
``u_lane1.s7_state_metric[66]`` at 383.6 ps, latest
``u_decode.g_region_live[3].shadow_bits[254]`` at 464.8 ps).

Own checks of rel-1: the same pass, with flat timing func SS_aged
(+21.5 / +17.4 ps), func FF (+348.6 / +4.4 ps), shift SS_aged (+684.3 /
+17.4 ps), shift FF (+846.3 / +4.4 ps) and SLVT 0.83% of 69,045. The clock
trunk layer check fails (514 shapes, 854.3 um below M6 outside pin access),
and the clock report misses its aim by 0.1 ps (``core_clk`` skew 80.1 ps at
SS_aged; earliest ``u_lane1.s7_state_metric[66]`` at 382.8 ps, latest
``u_decode.g_region_live[3].shadow_bits[254]`` at 462.9 ps; 2,377 hold
buffers and 2,241 clock buffers). Short excerpts of rel-1's reports are in
``release_excerpts.txt``.

Attempts on the two own misses
------------------------------

Clock trunk layers, three attempts: the M6 and M7 guides of the global
route with signals kept on M2 to M5 (runs full-1 to full-9: the guides pass,
the detailed router leaves them); the trunk-first route of
``trunk_trial.rst`` (trials trunk-1 to trunk-11 on base-9's global route:
the trunks stayed on M6 and M7, but 63 ``check_drc`` markers touched a trunk
net, the ECO's route after it stopped with ``DRT-1231``, and it was not
taken into the flow); and the trunk repair
after the ECO of ``closure_trials.rst`` (trial t1: the check passed, and
the sign-off failed routing, DRC and LVS, so it was reverted).

``core_clk`` skew aim, three attempts: the balanced tree of the closure
trials (one group for each clock gate and ungated leaf, chains of BUFx2 to a
common target; base-9 101.5 ps, full-9-eco 86.1 ps on the final layout); the
clock tree trials c1 to c6 of ``closure_trials.rst`` (balancing with the
SRAM taps connected and dummy loads no longer keeping a leaf out, kept as
c3); and the ECO that splits a leaf net after its first round only where a
pin is over the limit itself (commit ``59b541c``). full-11 reached 81.2 ps
and rel-1 80.1 ps.

Against full-9-eco, setup went from -1.6 to +21.4 ps, hold from +2.0 to
+5.2 ps, the data pins over 70 ps from 3 to none, and the ``core_clk`` skew
from 86.1 to 81.2 ps, for 2,381 hold buffers against 1,928 and 69,048
instances against 68,795. The setup gain comes from the ECO: its sizing
on the extracted wires replaced most of the buffering that cost full-9-eco
its setup path, and the 10 ps margin left room for the route after it. The
hold buffers rose with the 6 ps hold margin and the tree of trial c3
(1,728 after the tree, against 1,548 in full-9).

What remains of the skew: the latest registers are those of the region
shadow gates in the decoder, whose leaf nets run far once routed, and the
latest group of trial c3 at global route (``u_decode.u_gate_prior_live``)
moved 34 ps later in the repairs after the tree. Not tried: balancing the
groups again on the routed wires.

Earlier closing runs: full-9 and full-9-eco
-------------------------------------------

Run full-9 is one uninterrupted ``make signoff THREADS=8`` from a fresh
clone of commit ``5ea07d8`` with an empty build folder and home
(``SIGNOFF_ARGS=--record``). It carries every change of the closure trials
(``closure_trials.rst``): the balanced clock tree, the leaf-ordered scan
chains, the HB cells and 3 ps margin for hold, the scan ports at the shift
budget, M2 and M3 kept out of the pin-edge halos, and the ECO in rounds with
a 20% slew margin.

Run full-9-eco is the ECO stage of commit ``b14097f`` run again on full-9's
routed database, as the scripted stage, followed by fill, GDS, views, the
own checks and sign-off (``make signoff`` in a fresh clone of ``b14097f``
whose build folder held full-9's results up to ``6_route.odb``; the stage
hashes of every earlier stage matched, so only the ECO and what follows were
run). Its ECO also sizes up the drivers of data pins over the slew limit and
splits leaf clock nets whose driver is already at the largest size.

Stages of full-9 and full-9-eco
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage (8 threads, two runs sharing the machine from the ECO on)
     - full-9
     - full-9-eco
   * - placement
     - 58,725 instances, 54.4%, 648 s
     - as full-9
   * - clock tree
     - target 413.5 ps, 379 balancing buffers, 11,253 scan inputs moved,
       3,046 unloaded buffers removed; 2,035 hold endpoints, 1,548 hold
       buffers; 68,002 instances; setup +12.4 ps, hold -1.0 ps at FF
     - as full-9
   * - global route
     - 0 overflow, setup +3.1 ps, hold -2.3 ps at FF
     - as full-9
   * - detailed route
     - 0 router markers, setup +20.8 ps, hold -5.0 ps at FF, 58 clock pins
       over 45 ps (worst 50.0 ps), 1,978 s
     - as full-9
   * - ECO round 1
     - 187 slew violations, 268 buffers, 231 hold buffers, 1,842 nets
       routed again; after it setup +19.7 ps, hold -0.8 ps at FF, 50 clock
       pins over 45 ps; 1,952 s
     - the same repairs, then 15 leaf clock nets split; after it setup
       +18.6 ps, hold -2.8 ps at FF, 3 clock pins over 45 ps; 1,949 s
   * - ECO round 2
     - setup -6.8 ps at SS_aged, hold +1.6 ps at FF, 44 clock pins over
       45 ps (worst 51.0 ps), 0 router markers, 68,765 instances; 1,651 s
     - 77 slew violations, 107 buffers, 2 clock nets split, 34 hold
       buffers; setup -1.6 ps at SS_aged, hold +1.2 ps at FF, no clock pin
       over 45 ps, 1 router marker, 68,795 instances

In full-9 the ECO could only size the drivers of the 58 clock pins over
45 ps, and most of them were already at the largest size: the leaf nets of
the region shadow gates run far once routed. full-9-eco split them, which
brought the clock pins under the limit. In both runs the second round's
repairs cost setup: the worst path of full-9-eco runs from
``u_lane0.s7_state_metric[125]`` (clock at 470.0 ps) through ten wire
buffers to ``u_lane0.u_state.leaf_metric[39]`` (clock at 368.4 ps), so it
loses 102 ps to skew between two groups whose subtrees spread once routed.

Sign-off of full-9 and full-9-eco
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - full-9
     - full-9-eco
   * - verdict
     - ``SIGNOFF FAIL``, 24 passed; failed routing, slack, clocks; open
       electrical
     - ``SIGNOFF FAIL``, 24 passed; failed routing, slack, clocks; open
       electrical
   * - slack
     - setup -6.8 ps at SS_aged (1 of 25,637 endpoints), hold +1.0 ps
     - setup -1.6 ps at SS_aged on the same path, hold +2.0 ps
   * - clocks
     - clock slew 46.8 ps at TT on 5 pins; port skew passes (pending rows
       of full-8 left with nothing under them)
     - clock slew passes at every corner; port skew passes (pending rows
       of full-8 left with nothing under them)
   * - routing
     - passes but for the full-8 pending row with nothing under it
     - the same
   * - electrical
     - 2 data pins over 70 ps at SS_aged, 1 at SS
     - 2 at SS_aged (74.6 ps at ``u_lane1.s7_state_metric[137]/D``, 73.6 ps
       at ``wire42998/Y``), 1 at SS
   * - power, IR, LVS, DRC, crossings
     - 84.2 mW, pass, pass, pass, pass
     - 84.2 mW, pass, pass, pass, pass

The sign-off's own lines for full-9-eco::

    FAIL  slack        63 of 64 items passed
            fail setup/func/SS_aged: -0.001644 ns (at least 0), u_lane0.s7_state_metric[125]$_DFF_P_/QN to u_lane0.u_state.leaf_metric[39]$_DFF_P_/D; 1 of 25637 endpoints miss
    OPEN  electrical   13 of 17 items passed
            fail slew/func/SS_aged: 2 pins over; worst u_lane1.s7_state_metric[137]$_DFF_P_/D 0.07458 ns (at most 0.07), wire42998/Y 0.07359 ns (at most 0.07)
    SIGNOFF FAIL scone_sdm (not signed off): 24 passed; failed: routing, slack, clocks; open: electrical

Own checks of full-9-eco: floorplan targets, SLVT (0.88% of 68,795), scan
shift through all eight chains of the final netlist, flat timing func FF
(+338.4 / +2.0 ps), shift SS_aged (+681.4 / +10.4 ps) and shift FF (+845.2 /
+2.0 ps), the 18 scan and test ports in func mode at four corners, and the
hand-off views checks pass. The clock trunk layer check fails (876.9 um
below M6), the clock report fails its aim (``core_clk`` skew 86.1 ps at
SS_aged, 53.7 ps at FF; 1,928 hold buffers, 833 of them on scan inputs and
262 on SRAM inputs), and func flat timing at SS_aged fails on the same
1.6 ps path.

Against base-9, the hold buffers fell from 11,452 to 1,928 and the instances
from 79,769 to 68,795, and the ``core_clk`` skew on the extracted layout from
101.5 to 86.1 ps. The skew grew from 58.3 ps on the placement estimate after
the tree to 86.1 ps once routed, mostly at the region shadow gates, whose
registers lie in two places and whose leaf nets run far. The ECO's splits
raised those leaves further (latest pin 461.9 ps). Not tried: balancing the
groups again on the routed wires, a margin on the tree's clock slew so that
routed leaves stay under 45 ps without splits, and the trunk-first route in
the flow. The packet decoder's surviving mutant was not tried again.

With ``signoff/pending`` rewritten from full-9-eco, ``signoff run --only
slack,clocks,electrical,routing`` on full-9-eco's results gave ``SIGNOFF
PARTIAL``: clocks and routing pass, and slack and electrical are open under
their rows.
