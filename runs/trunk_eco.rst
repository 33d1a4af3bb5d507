Clock trunk ECO
===============

Release 1.0 (run rel-1) left 854.3 um of clock trunk wire below M6 outside
pin access on 199 of its 953 trunk nets (514 shapes: 602.5 um on M5,
122.3 um on M4, 105.3 um on M3, 24.2 um on M2). The detailed router treats
guides as soft and takes a short M5 run outside an M6 guide when that costs
less than two more vias (``runs/trunk_trial.rst``). The trunk ECO is a
metal-only change on the filled layout of release 1.0 (``6_fill.odb``): it
routes those trunk nets again on M6 and M7 and leaves every cell, its place,
the fill, the netlist, the pins and the outline as they are. The
``[frozen]`` table of ``signoff/scone_sdm.toml`` makes the sign-off command
prove that.

Why trial t1 failed
-------------------

Trial t1 (commit ``4a51024``, ``closure_trials.rst``) held every other net
as a special net with a copy of its regular wire, blocked M2 to M5 outside
the trunk pin windows and routed the trunks alone. It was reproduced on
rel-1's ``6_eco.odb`` with the scripts of ``4a51024`` at 4 threads, one pass
(19.5 min, 93 trunk nets still below M6) and two passes (29.9 min, 49 left).
After one pass the router's check, run as the sign-off runs it, found 19
markers that rel-1's database does not have, each between a rerouted trunk
and a held net: 17 corner spacing (M2 4, M3 12, M5 1) and 2 shorts on M2.
One short is t1's LVS short, on the same two nets
(``clknet_2_0_0_u_lane0.u_class.g_three.u_stage6.gated_clk`` and
``net40805``).

There are two causes.

- Corner spacing. The held copies are exact in the database (all 531,303
  segment boxes and 103,798 patches were compared with the wires), but the
  router reads a special box as a path along its longer side and extends it
  by half its width at both ends. During the trunk route every held wire
  therefore looked 9 nm (M2, M3) or 12 nm (M4, M5) longer than it is. The
  router placed trunk patches and via enclosures at side spacing from these
  ends. With the real wires back, the pairs are corner to corner, and the
  corner rule (20 nm on M2 and M3, 40 nm on M4 to M7) is wider than the side
  spacing. A marker vanished when its neighbour was held as a copy and came
  back when the copy was shortened by half its width.
- Shorts. The router saw both. Each trunk climbs from its M1 pin onto an M2
  track that a held wire occupies and that the router cannot move. Pass 1
  ended with 7 violations in its report, but the stage never read the
  count, and every pass wrote the same report file, so pass 2 replaced it
  with an empty one while both shorts stayed in the layout. Later passes
  hold the earlier trunks as fixed shapes, and the router does not report
  markers between two fixed shapes.

t1's M6 short between ``VDD`` and ``clknet_0_buf_clk`` did not appear in
two passes. It is most likely a short left by a later pass and hidden in
the same way, but that was not shown. The passes 3 to 24 of the
reproduction were lost when the machine ran out of memory.

The fix
-------

``flow/openroad/trunk_eco.tcl`` keeps every other net an ordinary routed
net and re-encodes its wire with the wire type FIXED, the same shapes point
for point. The router never rips up a FIXED net, runs all its iterations in
its incremental mode while one exists, and checks every rule against the
fixed wires as it does between routed nets, so no copy is needed. M2 to M5
are blocked outside the pin windows of the nets of a pass, as in t1. After
each pass the stage reads the router's own report of that pass (a file per
pass), takes every trunk with a marker or a wire below M6 into the next
pass, and routes a fixed neighbour named in a marker again with it, with
the neighbour's pin box opened on M2 to M5. At the end every wire is
re-encoded as ROUTED and compared with its shapes before the ECO.

Trials
------

Each trial started from rel-1's ``final.odb`` (which is the filled layout)
in ``/var/cache/scone_sdm/teco``, at 6 threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - a
     - routing layers of the router set to M6-M7 for the pass, guides of the
       trunks cut to M1, M6 and M7
     - stopped at once: ``DRT-0218`` (guide not connected to the design) on
       every trunk, because an M1 pin guide does not reach an M6 guide
   * - b
     - every other net FIXED, M2-M5 blocked outside 0.8 um windows, one pass
     - 0 of 68,845 fixed wires changed; 94 of 199 trunks still below M6,
       126.9 um (176 shapes: 62.0 um on M5, 28.2 on M4, 35.5 on M3, 1.2 on
       M2); 5 router markers, of them 3 between a fixed leaf net and a
       blockage and 2 shorts on M2 between a trunk and a fixed neighbour,
       the pairs of t1; 25 min for the route
   * - c
     - from b's result, the 94 trunks left with 0.5 um windows
     - stopped in the fourth iteration with ``DRT-1231`` (a pin without
       access point) on ``u_transpose.g_load[4].west_q[34]/D``, a pin of a
       fixed signal net
   * - e
     - as c, with the pass routed again with M2 open after ``DRT-1231``
     - stopped the same way on the same pin with M2 open, so the M2
       blockage over the pin is not the cause
   * - n1
     - as b, routed on the access points stored in the database
       (``detailed_route -no_pin_access``), 4 threads
     - iteration 0 as in b (1,073 markers); stopped by hand to free memory
       for the closing run
   * - n2
     - as c, on the stored access points
     - stopped with ``DRT-1231`` on the same pin as c and e

Trials c, e and n2 all started from trial b's database, and all stopped on
the same pin whatever was blocked and whether the access points were
computed again or read from the database. Trial b had computed its access
points with the blockages in place and written them into its database, and
the router can take access points stored in a database instead of
computing them, so the likely cause is an access point that b computed
under the blockages. That was not shown. The stage therefore never computes access points with
blockages in place. Each pass is an OpenROAD session of its own, because a
second ``detailed_route`` in one session runs on the router's copy of the
design and only ``pin_access`` reads the design again, and every pass routes
on the access points stored by the last full route of the ECO stage.

If the router stops in a pass all the same, the stage stops its passes and
the final database is the last pass that left no marker on its nets, or the
filled layout of release 1.0 if there is none. The trunk layer check then
fails and shows it.

Run rel-2
---------

Run rel-2 was meant as the closing run of the trunk ECO: ``make signoff
THREADS=12 RUN=rel-2`` in a fresh clone with an empty build folder and home,
``SIGNOFF_ARGS=--record``. It is not one uninterrupted run of one commit,
because the stage was mended while it ran:

- The stages up to the fill ran from commit ``11326d7``. Their scripts and
  inputs are the same in every later commit named here.
- After the fill, the run was stopped and continued with ``make signoff`` at
  commit ``ead933c`` (passes in sessions of their own, on the stored access
  points), which ran passes 1 to 3.
- The clone was brought to commit ``cc502bf`` during pass 3. Passes 4 and 5
  ran from it. Its change (a marker against the blockages alone no longer
  keeps a net in the passes, and a last pass without blockages for the nets
  of the remaining markers) did not come into play, because passes 3 and 4
  left no marker.
- ``trunk_final.tcl`` of ``cc502bf`` stopped: its check found all 68,844
  wires outside the passes changed, because the digests of pass 1 held the
  handles of layers and vias, which differ between sessions. Commit
  ``460c4be`` names them instead. The digests of ``6_fill.odb`` were written
  again with it in a session of their own, ``trunk_final.tcl`` was run by
  hand, and the run was continued with ``make -o build/pnr/final.odb
  signoff``.

.. list-table:: Passes of rel-2 (12 threads)
   :header-rows: 1

   * - pass
     - nets routed
     - trunks below M6 after it
     - router markers on its nets
     - time (s)
   * - 1
     - 199 trunks
     - 84
     - 5 (2 shorts on M2 and M5 between a trunk and a fixed neighbour, 3
       of one trunk against the blockages)
     - 908
   * - 2
     - 87 trunks, 2 neighbours
     - 37
     - 5 (1 short on M5 and 1 on M2 against a neighbour, 3 against the
       blockages)
     - 631
   * - 3
     - 39 trunks, 2 neighbours
     - 27
     - 0
     - 549
   * - 4
     - 27 trunks
     - 16
     - 0
     - 503
   * - 5
     - 16 trunks
     - 13
     - 0
     - 475

The final database is pass 5's. ``trunk_final.tcl`` found the 68,844 other
wires as in the filled layout and 203 nets routed again, and 13 trunk nets
still below M6. The flow's own timing after the ECO read setup +24.0 ps at
SS_aged and hold +4.8 ps at FF (before it, after ECO round 3: +23.2 and
+5.4 ps).

The sign-off command gave ``SIGNOFF PASS`` for rel-2 (28 passed; the
record check wrote its figures and compared none, because the run was made
with ``--record``). Its ``frozen`` check passed with 0 changes to the
netlist, the base layers, the pins and the outline, and counted 200 nets
rerouted (``trunk_final.tcl`` counts 203 nets routed again; the difference
of 3 was not looked into).

.. list-table:: rel-2 against rel-1 (sign-off figures)
   :header-rows: 1

   * - figure
     - rel-1
     - rel-2
   * - setup, func SS_aged
     - +21.5 ps
     - +24.0 ps
   * - hold, FF / TT / SS / SS_aged
     - +4.4 / +9.1 / +16.2 / +17.4 ps
     - +4.3 / +6.4 / +12.9 / +13.9 ps
   * - worst data slew, SS_aged
     - 62.4 ps
     - 61.7 ps
   * - clock slew, TT
     - 39.8 ps
     - 41.7 ps
   * - ``core_clk`` skew at SS_aged, own clock report
     - 80.1 ps
     - 79.7 ps on the filled layout, 77.6 ps after the ECO
   * - trunk wire below M6 outside pin access
     - 854.3 um, 199 nets
     - 14.8 um, 13 nets
   * - wire on M5 / M6 / M7
     - 23,914 / 23,861 / 12,289 um
     - 23,189 / 24,042 / 13,098 um
   * - router markers, DRC, LVS, IR drop
     - 0, pass, pass, 9.25 mV VDD
     - 0, pass, pass, 9.25 mV VDD
   * - power
     - 84.26 mW
     - 84.28 mW

Of the 13 trunk nets left, 8 are the root of ``buf_clk`` and the clocks of
the ingest entry gates (``clknet_0_u_ingest.g_entry[*].entry_clk``), whose
pins lie close together between x 13 and 37 um and y 70 and 84 um. Why each
of them stays below M6 was not read. The count fell by about a third in
each of the last three passes, so more passes would likely lower it further
but were not run.

The own checks of rel-2 passed except two. The trunk layer check failed as
above. The views check failed inside the run only because its own ``make
check-views`` did not carry the ``-o build/pnr/final.odb`` of the resumed
run and started the trunk ECO again from pass 1. That make was stopped
before it wrote anything but its pass files, and ``make -o
build/pnr/final.odb check-views`` then passed: abstract 135 pins at die
size, hand-off SDC of both modes at four corners, models within 0.0 ps of
flat timing. The views manifest names the run rel-2 and commit ``460c4be``.
Short excerpts of rel-2's reports are in ``runs/trunk_eco_excerpts.txt``.

What failed or went unchecked
-----------------------------

- The trunk rule is not met (14.8 um), so release 1.1 was not made and
  ``signoff run --release`` was not run on rel-2.
- rel-2 is not one uninterrupted run, and the stage as committed last
  (``460c4be``) has not run from the fill to the final database in one go.
- t1's M6 short against ``VDD`` was not reproduced in two passes.
- Whether the router's stored access points of trial b caused the
  ``DRT-1231`` stops of trials c, e and n2 was not shown.
