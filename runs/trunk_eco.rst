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
