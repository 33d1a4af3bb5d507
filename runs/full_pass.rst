First full pass
===============

This record covers the clock tree runs that followed run cts-1 on the current
netlist (59,584 placed instances, run classes-3-area), and run full-1, the
first ``make signoff`` from a clean checkout to GDS and the sign-off command.

Clock tree and global route
---------------------------

Run cts-2 took the flow as it stood after cts-1 with three changes: the test
ports' bound in the repair SDC no longer counted the tree's latency (their
input delay counts from the clock source), the tree builder balanced the
levels behind the clock gates (``-balance_levels``) with BUFx12 in place of
BUFx12f, whose input load is half, and a new clock slew repair sized up or
split every clock net over 45 ps. Setup at SS_aged after the tree went from
-101.7 ps (cts-1) to -1.0 ps.

The tree builder's nets were not the last slew misses. Its first repair
round showed the clock ports (147 ps at the root buffer of ``core_clk``,
driven by the port's BUFx2 over a long wire) and an upper net of 14 leaf
buffers spread over half the die::

    clkbuf_0_core_clk/A 147.3 ps, net core_clk, 2 pins, driver port
    clkbuf_leaf_15_core_clk_regs/A 85.8 ps, net clknet_1_1_0_core_clk_regs, 14 pins, driver BUFx12_ASAP7_75t_L

A BUFx8 at each clock pin cured the first. Sizing up did little for the
second, since its slew came from the wire. Splitting its loads along the
longer side of their box, with a new buffer for each half, left no clock net
over 45 ps before the SRAM taps. The SRAM heads were then the worst pins at
90 ps: the macro's clock pin loads 25 fF, which a BUFx4 cannot drive, so the
head became a BUFx12.

Global routing of cts-2 repeated the trunk layer fault of cts-1. With
``-congestion_iterations 0`` the first pass showed where the overflow was::

    M3   1170628   248956   21.27%   0 / 11 / 192
    M5    998970    60718    6.08%   0 / 14 / 291
    M7    839794    20054    2.39%   0 /  4 / 619
    Total                            4 / 30 / 1350

mostly at the read-pin edges of the metric SRAMs (``metric_a_data`` nets).
The router's overflow removal then moved 48 of 476 trunk nets onto M4 and M5
(1,256 um on M5, 112 um on M4). With signals kept on M2 to M5 and M6 and M7
left to the clock, the same first pass had no overflow at all, so that
setting is now in the flow.

Run cts-3 tried two further changes. The SRAM taps were chosen by a score
that weighed the tap's lead over the mean latency at 0.5 um a picosecond,
which put all four metric SRAMs on one delay-buffer net 48 to 92 um away and
clocked them at 517 to 523 ps against a mean of 365 ps. A second slew repair
after hold repair split an upper net and moved a subtree by some 200 ps, so
hold fell to -84.1 ps at SS_aged. The lead now counts 0.1 um a picosecond, and
the second slew repair comes before hold repair.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1
     - cts-2
     - cts-3
     - full-1
   * - setup WNS after the tree, SS_aged (ps)
     - -101.7
     - -1.0
     - +0.9
     - +9.1
   * - hold WNS after the tree, FF (ps)
     - +5.4
     - +7.4
     - -62.0
     - +6.8
   * - ``core_clk`` insertion at SS_aged (ps)
     - 295 to 464
     - 284 to 504
     - 283 to 602
     - 269 to 484
   * - SRAM clock pins at SS_aged (ps)
     - 375 to 398
     - 350 to 473
     - 387 to 523
     - 358 to 378
   * - clock pins over 45 ps after the tree
     - 450
     - 92 (worst 90.4)
     - 66 (worst 66.9)
     - 46 (worst 62.4)
   * - first-pass global route overflow
     - 1,532
     - 1,350
     - 0
     - removed in one extra iteration
   * - setup WNS at global route, SS_aged (ps)
     - -87.3
     - -12.3
     - not kept
     - +0.1
   * - hold WNS at global route, FF (ps)
     - -0.6
     - +2.5
     - not kept
     - +9.8
   * - clock pins over 45 ps at global route
     - 450
     - 132 (worst 92.3)
     - not kept
     - 95 (worst 56.5)
   * - clock trunk layer check at global route
     - 41 of 461 nets off M6 and M7
     - 48 of 476
     - not kept
     - pass, 477 trunk nets
   * - instances at global route
     - 85,736
     - 73,472
     - not kept
     - 78,117

Run cts-2's global route also left 1,002 data pins over 70 ps, because slew
and capacitance had been repaired only on placement estimates. The global
route stage now repairs slew, capacitance, setup and hold on the routed
estimates and routes the changes incrementally, and the repair after
placement keeps a 20% margin. Before the band of the next section was
added, full-1 reached global route with one data pin over the limit and one
setup miss of -0.8 ps, both on the end of scan chain 7, which the repair SDC
times against ``core_clk`` because ``test_mode`` is free there. Neither
sign-off mode times this path::

    u_lane1.s7_state_metric[153]$_DFF_P_/CLK  401.8
    ... 13 wire buffers across the die ...
    scan_out[7] (out)                         866.2 arrival
                                               -0.8 slack (VIOLATED)

In the final full-1 global route no data pin is over 70 ps and setup is met
by 0.1 ps.

Run full-1
----------

Run full-1 is ``make signoff`` in a fresh clone with an empty home folder,
started with 8 threads. It stopped six times, five times in detailed routing
and once in detailed placement, and each fault was fixed in the flow and the
run resumed from the stage that changed:

- DRT-0155 at the start of detailed routing: the router takes one layer range
  for every net, and stopped on a clock guide on M6 when given the global
  router's signal range of M2 to M5. The route stage now gives it M2 to M7,
  and the guides keep signals on M2 to M5.
- DRT-0255 on twelve pins of ``u_lb0`` and ``u_lb1``, one net in each 4 um
  routing box along the west column's pin edge::

      Failed to find a path between pin u_lb1.u_mem/rd_out[8] and source aps:
      [ERROR DRT-0255] Maze Route cannot find path of net u_lb1.read_data\[8\]
          in worker of routeBox ( 15960 0 ) ( 19950 3990 ).

  The global router had run the read nets along the column's 1.08 um halo on
  M5. Blocking M3 and M5 in the pin-edge halos moved them off it and kept
  every trunk net on M6 and M7, but the same twelve boxes failed again. The
  pins are 24 nm squares on M4 at the macro edge, and their M4 exits meet
  the via stacks that join the row ends' followpins to an M5 strap 1.2 um
  away, with the end-cap taps beside them. The macro stage now keeps a
  3.24 um band past each pin edge's end caps free of cells, the global route
  stage blocks only M5 in the halo, so that a pin can step on M3, and the
  fill stage removes that blockage. The run was resumed from the macro stage
  with 10 threads.
- DPL-0033 in detailed placement, with 660 end caps reported as not placed
  in rows: the band began 20 nm inside the end caps of the rows to the east
  of ``u_lb2``, ``u_lb3`` and the lane 0 and 1 metric A macros, whose row
  starts are snapped to the site grid. The band now starts at the snapped
  row end, and the run was resumed from the macro stage again.
- DRT-0255 again, in the same twelve boxes, with the band in place. The
  source access points of the failing connections lay in the routing cells
  that overlap the macro's pin edge (for example on the box boundary at
  x = 19.95 um, 0.9 um inside ``u_lb0``): with M5 blocked in the halo, the
  global router had moved the nets that run along the edge into those cells,
  and no via from an M4 pin at the edge reaches M5 over the macro. The M5
  blockage now reaches one halo width into the macro, and the run was resumed
  from global route. The outline had meanwhile been fixed in the floorplan
  script with the same numbers; the floorplan, macro and pin stages were run
  again by make before the run was stopped, and the later databases, whose
  inputs had not changed, were kept.

The full-1 column of the table above is from the last resumption, from the
macro stage on.

At the fourth stop the failing connections were the same twelve nets as in
every attempt before, one in each 4 um routing box along the west column's pin
edge (x from 15.96 to 19.95 um), whatever the global router did around them.
Their source access points lie 18 nm outside the pin edge on one layer or on
the box boundary over the macro on another::

    ( 392 348 3 ) (Idx) / ( 19044 3732 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_lb1.read_data\[9\]
        in worker of routeBox ( 15960 0 ) ( 19950 3990 ).
    ( 462 237 5 ) (Idx) / ( 19950 24528 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net net24902
        in worker of routeBox ( 15960 23940 ) ( 19950 27930 ).

The same macro turned to MY in the east column, and the metric macros, route
without a fault. The west column is the only place where ``fakeram_256x64``
stands in R0, with its 24 nm pins at x = 19.062 um, between the M3 tracks at
19.053 and 19.089 um. The east column's pins also lie between tracks (52.497
and 52.533 um), so trial exp7 tested the track position directly: on
full-1's global route database the four line buffers were moved one site
(54 nm) east, which puts an M3 track through every pin of both columns, and
the detailed router was run to its first iteration. It passed the point at
which every full-1 attempt had stopped, and reached 50% of its first
iteration with no DRT-0255 before it was stopped to free the cores. The
macro stage now steps both columns a site at a time until no line-buffer pin
is off the M3 tracks (one site here), and full-1 was resumed from the macro
stage with 8 threads.

The last resumption, from the macro stage with the columns shifted, was
placed afresh and gave these figures, which the README's table takes:

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - at global route
   * - setup WNS, SS_aged (ps)
     - -0.5
     - +2.0
   * - hold WNS, FF (ps)
     - +5.1
     - +9.5
   * - overflow
     -
     - 0
   * - clock pins over 45 ps (worst)
     - 91 (96.8 ps)
     - 184 (87.5 ps)
   * - ``core_clk`` insertion at SS_aged (ps)
     - 291 to 477
     -
   * - SRAM clock pins at SS_aged (ps)
     - 354 to 407
     -
   * - instances
     -
     - 77,606, 0.6% SLVT
   * - clock trunk layer check (own, on guides)
     -
     - pass

The clock slew is worse than in the attempt before: a leaf net of lane 1's
stage 7 registers reads 87.5 ps at global route, so clock pins are over the
data limit of 70 ps as well. The clock slew repair runs before hold repair
and legalization in the clock tree stage, and not after global route (a trial
there stopped on EST-0104 and, placed last, did not lower the count), so the
ECO stage's sizing is the remaining step for these pins.

In this last resumption the detailed router finished pin access and passed
20% of its first iteration with no DRT-0255 (every earlier attempt had
stopped before 10%). The run was then stopped, unfinished, because the
working session ended.

In the next working session full-1 was resumed once more from the route stage
on the same databases (8 threads). Pin access took 10 minutes, and the first
iteration stopped at 55%, 25 minutes into the stage, with DRT-0255 on 15 nets,
one in every other routing box along the east column's pin edge (x from
51.87 to 55.86 um), in ``u_lb2`` and ``u_lb3``::

    Failed to find a path between pin u_lb3.u_mem/rd_out[8] and source aps:
    ( 220 370 2 ) (Idx) / ( 52713 3990 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_lb3.read_data\[8\]
        in worker of routeBox ( 51870 0 ) ( 55860 3990 ).

The earlier stops had all come before 10%, in the first set of routing boxes,
so the east column had not been reached in them. Its pins lie from 52.552 to
52.576 um, with an M3 track at 52.569 um and an M5 track at 52.572 um, 4 nm
inside the macro edge. The west column at its failing position (pins from
19.062 to 19.086 um) had an M5 track 6 nm inside its edge, and at 19.116 um,
where it routes, the M5 track lies on the macro edge. The global routes of
the failing nets also show how the pin edge is used: ``u_lb3.read_data[8]``
runs 50 um north on M3 in the routing cells that overlap the macro edge, and
the net of ``wd_in[51]``, driven by a repair buffer north of the macro,
crosses the macro on M6 and M7 and drops through M5 in the blocked halo.

Trial exp8 repeated the clock tree and global route stages of full-1 (4
threads) with the clock slew repair mended: it had looked its pins up with
``findITerm``, which misses every register whose name holds a bracket, so it
had seen 47 of the 184 clock pins over 45 ps at global route. With the pins
found through the timer the tree stage left 6 clock pins over 45 ps (worst
47.6 ps; full-1 91 and 96.8 ps), and global route 111 (worst 57.8 ps; full-1
184 and 87.5 ps), with setup +0.6 ps at SS_aged, hold +10.0 ps at FF and no
overflow.

Trial exp9 moved ``u_lb2`` and ``u_lb3`` four sites (0.216 um) east on
full-1's global route database, with their M5 blockages, which puts an M3
track 7 nm inside their edge and no M5 track inside their pins, and ran the
detailed router for its first iteration only (``-droute_end_iter 1``, 8
threads). The iteration passed the east column with no DRT-0255 and ended
with 24,542 markers after 19.6 minutes. The post-processing that follows it
then stopped on one net (DRT-0206, ``net25119``, from a repair buffer at
x = 57.2 um to a west-column pin at 19.116 um): with global routes made
before the move and one iteration in place of the router's full schedule,
this trial does not show whether a full run meets it, and it is listed as
open until a full run has passed that point.

The macro stage now places each column by its own fit: a site at a time
until an M3 track crosses every pin of the column and no M5 track runs
inside one, which keeps the west column at 19.116 um and moves the east
column to 36.072 um.

Not run in full-1: detailed routing to its end, the ECO stage, fill, GDS, the
hand-off views, the own clock layer check on wires, the SLVT check and scan
shift simulation on the final database, flat timing, and the whole sign-off
command. The SLVT and flat timing scripts were seen to fail on bad inputs
only (``runs/own_checks.rst``).


Run full-2
----------

Run full-2 is ``make signoff`` in the clean clone of full-1, resumed from the
macro stage with the clock slew repair mended and each line-buffer column
placed by its own fit (west column at 19.116 um, east column at 36.072 um),
8 threads. The floorplan database of full-1 was kept, since its inputs had
not changed.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - at global route
   * - setup WNS, SS_aged (ps)
     - -1.5
     - +0.6
   * - hold WNS, FF (ps)
     - +2.8
     - +9.8
   * - overflow
     -
     - 0
   * - clock pins over 45 ps (worst)
     - 9 (49.6 ps)
     - 75 (62.2 ps)
   * - ``core_clk`` mean register latency at SS_aged (ps)
     - 359.5
     -
   * - SRAM clock pins at SS_aged (ps)
     - 339 to 387
     -
   * - instances
     - 79,423
     - 79,739, 0.7% SLVT

Detailed routing finished pin access and its first iteration with no
DRT-0255, the east column included, and 23,420 markers after 27 minutes.
The connectivity check that follows the iteration then stopped the router::

    Error: net24937 1 pin not visited #guides = 16
    [ERROR DRT-0206] checkConnectivity error.

``net24937`` runs from a repair buffer at x = 58.3 um across both columns on
M6 to ``u_lb1.u_mem/wd_in[13]`` and ends in a V4 via centred at
(19.116, 23.940) um, on the macro edge, where an M5 track runs along the
west column's pins. The via's M4 enclosure overlaps the pin, but the check
found the pin untouched, as it had for one net of trial exp9 at the same
column position. The macro stage now keeps M5 tracks off the pins' edges as
well, which moves the west column to 19.224 um (an M3 track 9 nm inside the
edge, the nearest M5 tracks 12 nm outside each end of the pin); the east
column stays at 36.072 um.

Run full-3
----------

Run full-3 resumed the same clean clone from the macro stage with the west
column at 19.224 um. At global route hold was +10.0 ps at FF, with no
overflow, 98 clock pins over 45 ps (worst 52.0 ps) and 78,564 instances.
Register-to-register setup at SS_aged was met by +2.3 ps, but the flow's
WNS was -64.5 ps (-53.8 ps after the tree) on one path: from chain 1's last
flop, ``lb_write_data[16]``, through 20 wire buffers to ``scan_out[1]``,
which the repair SDC times against ``core_clk`` because ``test_mode`` is
free there; neither sign-off mode times that path at 1 GHz. Detailed routing again passed its first
iteration with no DRT-0255 (26 minutes, 23,443 markers in trial exp10, the
same in full-3) and stopped in the same connectivity check on the same pin,
``u_lb1.u_mem/wd_in[13]``, now through a via 12 nm outside it at
(19.212, 23.940) um. Trial exp10 (the west column moved two sites east on
full-2's global route database) had shown the same. The via's position was
therefore not the cause. What the failing pin has that no other has: it
spans y = 23.928 to 23.952 um, across y = 23.940 um, a boundary of the
detailed router's boxes (seven routing cells of 0.57 um, 3.99 um), and its
net arrives from M6 over the macros. Trial exp11 laid a temporary ground
shape on M5 along the line-buffer pin edges during detailed routing to bar
such vias; the router used the via regardless and stopped in the same check,
so that change was dropped.

Of the 139 pins of a line buffer, only ``wd_in[13]`` of the two south macros
crosses a box boundary at their position, and mirrored (MX and R180, as lane
1 is of lane 0) none does, as for the north macros. The global router's
``-grid_origin`` was tried as well: it shifts the routing cells of the
guides but not the cell grid written to the database, which the detailed
router reads. The macro stage now mirrors the south row and stops if any
line-buffer pin crosses a box boundary (seen to fail on the unmirrored row,
``runs/own_checks.rst``).

Run full-4
----------

Run full-4 resumed the same clean clone from the macro stage with the south
line buffers mirrored (``u_lb1`` MX and ``u_lb3`` R180 at x = 19.224 and
36.072 um), 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - at global route
   * - setup WNS, SS_aged (ps)
     - -31.9 (``core_rst_n`` and scan chain ends under the repair SDC)
     - +1.0
   * - hold WNS, FF (ps)
     - +3.4
     - +9.8
   * - overflow
     -
     - 0
   * - clock pins over 45 ps (worst)
     - 25 (52.6 ps)
     - 210 (59.0 ps)
   * - ``core_clk`` mean register latency at SS_aged (ps)
     - 352.2
     -
   * - SRAM clock pins at SS_aged (ps)
     - 343 to 390
     -
   * - instances
     - 75,983
     - 76,280, 0.7% SLVT
   * - clock trunk layer check (own, on guides)
     -
     - pass, 508 trunk nets

The layout picture ``runs/layout_cts.png`` is full-4's clock tree database.

Detailed routing of full-4 passed pin access, its first iteration (22,605
markers) and the connectivity check that had stopped full-2 and full-3, with
no DRT-0255 or DRT-0206. The markers then fell over ten iterations to 1,268
(27,715, 5,938, 4,748, 1,974, 1,601, 1,383, 1,302, 1,294, 1,276, 1,268) and
stopped falling, so the run was stopped after 80 minutes in the stage,
before the end of routing. The report of the fifth iteration (1,383 markers)
puts them at the pin edges of the north line buffers and the metric A
macros: 500 ``Rect Only`` on M4, 285 shorts on M5, 142 shorts on M4, 126
cut shorts on V4 and 97 spacing markers on M4, of which 272 name
``u_lb2.read_data`` nets, 270 ``u_lb0.read_data``, 110
``u_lane0.metric_a_data`` and 57 ``u_lane1.metric_a_data``; the mirrored
south line buffers have almost none.

The cause read from the geometry: M4 tracks run at y = 12 + 48k nm. In the
mirrored south line buffers (y = 1.08 um) an M4 track runs through the
centre of every 24 nm pin (``rd_out[8]`` from 40.704 to 40.728 um, track at
40.716 um), while in the north ones (y = 108.54 um) the track lies on the
pins' lower edge (110.892 to 110.916 um, track at 110.892 um), so each exit
is an off-track M4 wire that the router cannot make rectangular. The pins'
pitch of 0.288 um is six M4 pitches, so one position puts all pins on or off
the tracks together. Not run yet: a macro stage that also steps the north
row (a row of 0.27 um at a time, 30 nm against the 48 nm M4 pitch) until an
M4 track runs through every pin centre and no pin crosses a router box
boundary; two rows down fits the tracks but puts ``wd_in[2]`` across a box
boundary, so that search and the same check for the metric macros are the
next step.

Not run in full-1 to full-4: detailed routing to its end, the ECO stage,
fill, GDS, the hand-off views, the own clock layer check on wires, the SLVT
check and scan shift simulation on the final database, flat timing, power
and IR drop, and the whole sign-off command.

Run full-5
----------

Run full-5 resumed the clean clone from the macro stage with the north line
buffers stepped down a whole row (0.27 um) at a time until an M4 track
crossed every pin at its centre and no pin crossed a router box boundary.
The first such row was 26 rows down (y = 101.52 um; two, ten and eighteen
rows down fit the tracks but put ``wd_in[2]``, ``wd_in[51]``, ``rd_out[0]``
and ``wd_in[17]`` across a boundary). Global placement then ended its
routability loop without reaching its target (27 iterations), and the
placed database showed -449.7 ps (ideal clocks, repair SDC), against -14.3
ps in full-6. After the tree, hold repair inserted 13,072 buffers and setup
at SS_aged was -381.6 ps (83,766 instances). The worst path, from
``u_lane1.s5_score_q[256]`` to ``u_lane1.u_class.g_three.class_metric[93]``,
ran through 30 wire buffers across the die, with cells of the south lane at
x = 7 um and at y = 140 um. The run was stopped at the start of global
route. The macro stage now steps the north row in quarter M4 pitches (12 nm)
instead, and the macro check keeps macros on the site grid only.

Trial grt-slew
--------------

The global route stage of full-4, repeated on full-4's clock tree database
(a copy, 4 threads) with the clock drivers over 45 ps sized up once the
other repairs were done (the project's ``repair_clock_slew``, sizing only):
47 drivers were sized, mostly clock gates that drive one buffer and
``BUFx12`` leaf drivers; the clock pins over 45 ps went from 210 to 97, the
worst stayed at 59.0 ps (leaf nets of ``u_decode.g_region_shadow`` driven by
``BUFx16f``, the top of the ladder), setup at SS_aged from +1.0 to -4.5 ps
and hold at FF from +9.8 to +6.1 ps. Sized before the other repairs, and
before a second full global route, the resizer stopped on inconsistent
parasitics (EST-0104), so the sizing stays last.

Run full-6
----------

Run full-6 resumed the clean clone from the macro stage with the north line
buffers stepped 12 nm at a time (204 nm down, y = 108.336 um, off the row
grid and on the site grid), clock drivers sized on the routed estimates at
global route, the detailed router capped at 32 iterations and the ECO's at
16, 8 threads. The stages from the macros to the clock tree ran on commit
``a84e386``, the later ones on ``3281540`` and, from the ECO stage on, on
the commit that mended the ECO report (the scripts of the earlier stages are
the same in all three). The ECO stage first stopped on its own report
(UTL-0102: the clock slew summary opened a redirect inside the report's).

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree
     - at global route
     - routed (extracted)
   * - setup WNS, SS_aged (ps)
     - -14.3 (ideal clocks); +10.6 after repair
     - -29.2
     - -1.4
     - +90.7
   * - hold WNS (ps)
     -
     - +4.4 (FF)
     - +3.4 (FF)
     - -68.6 (SS_aged), -61.4 (FF), TNS -11,804.8 at FF
   * - clock pins over 45 ps (worst)
     -
     - 39 (49.4 ps)
     - 148 (55.8 ps); 317 before the sizing
     - 0, on the extracted parasitics in the ECO stage
   * - instances
     - 58,653; 63,821 after repair
     - 77,910
     - 78,173, 0.8% SLVT
     -
   * - overflow or router markers
     -
     -
     - overflow 0
     - 6 markers after 32 iterations

After the tree the mean ``core_clk`` register latency at SS_aged was
360.3 ps and the SRAM clock pins arrived at 355.7 to 382.7 ps. The own
clock trunk layer check on the global route guides passed (518 trunk nets,
1,379 leaf nets). Detailed routing took 95 minutes (5,701 s) and brought
the markers down over 32 iterations: 27,141, 4,230, 3,131, 653, 309, 188,
175, 157, 135, 129, 100, 100, 37, 36, 36, 35, 35, 164, 51, 42, 42, 13, 13,
12, 34, 25, 25, 7, 7, 7, 6, 6. The north line buffers, with an M4 track
through every pin centre, routed clean; the six markers left are at the
inner corners of the metric A macros' pin edges (x = 124.1 to 125.6 um at
y = 103.7 and 47.9 um, shorts and spacing on M3) and one at metric B's edge
(M2 spacing).

The ECO stage found 2,843 hold endpoints on the extracted routed layout,
the worst -68.6 ps at ``u_lane0.u_metric_a.u_mem/wd_in[202]``; its hold
repair left -15.9 ps (TNS -48.0 ps, at ``u_transpose.g_shift[7].select_q``
SI) with RSZ-0064 (unable to repair all hold checks within margin), and
touched 10,410 nets, whose 5,485 wires were routed again.

The ECO left setup +75.1 ps at SS_aged and hold -8.6 ps at SS_aged and
-15.9 ps at FF on the flow's extraction, 80,520 instances and 75 router
markers after 16 iterations (32,718 after the first), all at the metric
macros' pin edges. Fill first stopped on DPL-0050 (no filler for the L
cells' implant with the R fillers alone) and then placed 398,035 fillers of
all three threshold voltages. GDS and the views for the four corners were
written.

Sign-off of full-6 (``signoff run signoff/scone_sdm.toml``, whole, with
``--record``, which wrote ``runs/signoff.csv``): ``SIGNOFF FAIL``, 22
passed; failed crossings, routing, lvs, slack, clocks and electrical; not
applicable frozen, antenna, rebuilt, levels, faults and record. Figures:
setup slack -23.3 ps (``llr_ready`` to ``can_issue``, func, SS_aged, 1 of
25,635 endpoints), hold slack +2.2 ps, power 84.4 mW, 51,386 timed
endpoints, wire length 450,000 um. Routing: 15 of 19 rule items fail on the
router's 75 markers, 74 at metric A and one
at metric B; LVS: 2 shorts at lane 0's metric A; clocks: 6 of 12,095 pins
over 45 ps at TT (46.1 ps); electrical: 8 data pins over 70 ps at SS_aged
(83.4 ps at ``place25166/A``); crossings: the flush synchronizers' first
stages feed more than one flip-flop, and the shift-mode reset entry matches
no crossing. DRC passed on 74 of 368 windows drawn by the command.

Own checks of full-6 (``scripts/run_signoff.sh``): floorplan targets pass
(51.81%, 1.500:1), SLVT 0.79% pass, scan shift through all eight chains of
the final netlist pass, flat timing func FF (setup +291.0, hold +2.2 ps),
shift SS_aged (+805.8, +35.7 ps) and shift FF (+911.0, +9.7 ps) pass, func
SS_aged fails (setup -23.3 ps). The clock trunk layer check first stopped
on a Tcl call that cannot read a router patch (``getRect``); mended, it
fails on the routed wires: 456 shapes of 148 of 518 trunk nets below M6
outside pin access (638.5 um on M5, 120.0 on M4, 94.9 on M3, 15.8 on M2).

After the verdict the ``other`` crossing entry for the shift mode was taken
out of ``signoff/scone_sdm.toml``: the command does not search the shift
mode ("mode shift only shifts scan chains, and was not searched"), so the
entry matched nothing and failed. ``signoff run --only crossings`` on
full-6's final netlist with the entry removed no longer reports it (5 of 7
items passed; the other failing item was the stale pending row for it, now
removed); the reset item stands. That partial run is no sign-off.

Run full-7
----------

Run full-7 is one uninterrupted ``make signoff THREADS=8`` in a fresh clone
of commit ``3239ba8`` with an empty build folder and an empty home, from the
technology set-up and synthesis to the sign-off verdict, in 2 hours. It
carries three changes over full-6:

- The reset unit change after the freeze (run reset-fix in
  ``function_run.rst``).
- A cell-free block at the inner end of every macro pin edge, one band under
  the macro and two bands past the halo, cut around the taps. In full-6, 74
  of the 75 router markers lay at lane 0 metric A's lower pin-edge corner,
  whose last pins are 48 nm from the macro's edge, with the drivers of its
  nets packed just below the halo.
- The flow SDC read again on the routed estimates and extracted parasitics,
  a 10% slew and capacitance margin in the ECO, and clock drivers sized to
  2 ps under the limit after routing.

.. list-table::
   :header-rows: 1

   * - figure
     - full-6
     - full-7
   * - placed worst slack (flow SDC)
     - -14.3 ps
     - +58.7 ps; +8.5 ps after repair
   * - after the tree, SS_aged setup and FF hold
     - -29.2 / +4.4 ps
     - -20.9 / +1.9 ps, 78,686 instances
   * - global route, SS_aged setup and FF hold
     - -1.4 / +3.4 ps, overflow 0
     - +0.7 / +5.4 ps, overflow 0, 79,114 instances
   * - clock pins over 45 ps at global route
     - 148 (55.8 ps)
     - 58 (53.4 ps); 225 before the sizing
   * - detailed routing
     - 95 min, 6 markers after 32 iterations
     - 30 min, 2 markers after 32 iterations
   * - after the ECO
     - 75 markers, 80,520 instances
     - 3 markers, 80,765 instances

The corner blocks held no cell after global route. Detailed routing went
from 25,750 markers in the first iteration to 4 by the twentieth and 2 at
the end, both M2 spacing at metric B's west edge. The ECO touched 6,666 nets
and left 3 markers of the same kind.

Sign-off (``signoff run signoff/scone_sdm.toml``, whole, with the pending
rows of full-6): ``SIGNOFF FAIL``, 21 passed; failed crossings, lvs, clocks
and record; open routing, slack and electrical. The crossings and lvs
failures, and one of the two clocks items, were full-6 pending rows under
which nothing failed any more: the reset crossings pass (16), LVS finds no
short, and no clock pin is over 45 ps. The rest:

.. list-table::
   :header-rows: 1

   * - check
     - full-6
     - full-7
   * - slack, setup func SS_aged
     - -23.3 ps, ``llr_ready`` to ``can_issue``
     - -2.9 ps, the same path
   * - slack, hold
     - +2.2 ps
     - +0.9 ps
   * - electrical, data slew
     - 8 pins over 70 ps at SS_aged, worst 83.4 ps
     - 14 pins, worst 93.3 ps at ``place26930/A``
   * - clocks
     - 6 pins over 45 ps at TT (46.1 ps)
     - slew passes; ``err_packet`` register 51.8 ps after the port
       registers' mean (limit 50 ps)
   * - routing, lvs
     - 75 markers, 2 shorts
     - 3 M2 spacing markers at metric B's west edge, LVS passes
   * - record
     - written
     - fails: setup slack, wire length (440,640 um) and excepted endpoints
       moved more than 2% from full-6
   * - power
     - 84.4 mW
     - 84.4 mW, IR passes

Own checks of full-7: floorplan targets (51.80%, 1.500:1), SLVT (0.72% of
80,765), scan shift through all eight chains of the final netlist, flat
timing func FF (setup +278.1, hold +0.9 ps), shift SS_aged (+796.6,
+38.2 ps) and shift FF (+908.9, +11.2 ps) pass. Flat timing func SS_aged
fails (-2.9 ps, ``llr_ready`` to ``can_issue``), and the clock trunk layer
check on the routed wires fails (156 of 511 trunk nets, 810.9 um below M6:
592.8 um on M5, 97.8 on M4, 94.3 on M3, 26.1 on M2).

The ECO's report disagreed with sign-off on the one setup miss (+75.1 ps
against -2.9 ps), and a session on the ECO database showed why: after
``extract_parasitics`` with the three corners loaded, every net had no wire
capacitance (``report_net llr_ready``: wire capacitance 0.000), so the route
report and the ECO timed and repaired the routed layout on pin loads alone.
Written to SPEF and read back, the same parasitics give -3.0 ps at SS_aged
and +1.0 ps hold at FF, as sign-off does. The route and ECO stages now pass
the extraction through SPEF and stop if a net has no wire capacitance. This
also explains the ECO's hold repair in full-6, which worked on the same
zero-wire timing.

Run full-8
----------

Run full-8 is the second uninterrupted ``make signoff THREADS=8`` from a
fresh clone (commit ``1807dc1``, empty build folder and home,
``SIGNOFF_ARGS=--record``), 1 hour 36 minutes from the technology set-up to
the verdict. Its one change over full-7 is that the route and ECO stages
time the routed layout on the extracted wires, passed through SPEF. The
stages up to global route gave the same figures as in full-7.

.. list-table::
   :header-rows: 1

   * - figure
     - full-7
     - full-8
   * - routed, before the ECO (flow), SS_aged setup and FF hold
     - +75.1 / -49.7 ps (no wire capacitance)
     - +12.6 / -0.0 ps
   * - ECO repairs
     - 6,666 nets touched
     - 96 slew violations, 729 hold endpoints (10 ps margin), 3,295 nets
       touched
   * - after the ECO (flow), SS_aged setup and FF hold
     - +75.1 / -12.2 ps (no wire capacitance)
     - +13.2 / +8.7 ps, 79,977 instances
   * - router markers after routing and after the ECO
     - 2 and 3
     - 1 and 3

Sign-off (``signoff run signoff/scone_sdm.toml -j 8 --record``, whole, with
the pending rows of full-7): ``SIGNOFF FAIL``, 24 passed; failed slack and
clocks, open routing and electrical; not applicable frozen, antenna,
rebuilt, levels, faults and record (figures written to ``runs/signoff.csv``).
The slack failure is the full-7 pending row under which nothing fails any
more: setup is +25.5 ps and hold +8.2 ps. The clocks failure is the port skew at SS,
which the full-7 row, written for SS_aged only, did not name.

.. list-table::
   :header-rows: 1

   * - check
     - full-7
     - full-8
   * - slack, setup and hold
     - -2.9 / +0.9 ps
     - +25.5 / +8.2 ps, passes
   * - electrical, data slew
     - 14 pins at SS_aged, worst 93.3 ps
     - 13 pins at SS_aged and 7 at SS, worst 77.4 ps at ``place26933/A``
   * - clocks, port skew
     - ``err_packet`` 51.8 ps after the mean at SS_aged
     - 53.2 ps at SS_aged and 50.1 ps at SS (limit 50 ps)
   * - routing
     - 3 M2 spacing markers at metric B's west edge
     - 3, all at lane 1 metric B's west edge
   * - lvs, crossings, lock
     - pass, pass, not compared (no lock beside the clone)
     - pass, pass, pass
   * - power
     - 84.4 mW
     - 84.4 mW, IR passes

Own checks of full-8: floorplan targets (51.80%, 1.500:1), SLVT (0.77% of
79,977), scan shift through all eight chains of the final netlist, and flat
timing func SS_aged (setup +25.5, hold +26.1 ps), func FF (+277.5,
+8.2 ps), shift SS_aged (+794.7, +38.1 ps) and shift FF (+909.0, +11.0 ps)
pass. The clock trunk layer check on the routed wires fails (153 of 511
trunk nets, 807.2 um below M6 outside pin access: 587.7 um on M5, 103.0 on
M4, 96.0 on M3, 20.6 on M2). The longest pieces are vertical M5 runs of
the upper ``core_clk`` net ``clknet_1_0_0_core_clk`` at x = 88.5 um, just
west of the metric A halos, where the detailed router left the M7 guide.

With the pending rows rewritten from these figures, ``signoff run
--only slack,clocks,electrical,routing`` on full-8's layout gives ``SIGNOFF
PARTIAL``: slack passes, and clocks, electrical and routing are open with
every failing item under a row. No whole run was made with those rows.

What the misses point to, read from the final database and not yet tried:

- The ``err_packet`` register sits at (77.4, 95.6) um, 43 um from its leaf
  buffer ``clkbuf_leaf_19_core_clk_regs`` (BUFx12, 8 sinks), so its clock
  comes late. The tree's sink clusters are not bounded in diameter.
- The three M2 markers and full-7's are the via landings of nets that climb
  along metric B's west edge on M3, 13 nm from the macro's M2 obstruction.
  The drivers of those ``wd_in`` nets sit below the macro (for example
  ``place26450`` at x = 174.9 um, under the edge). A thin routing block on
  M2 and M3 along each pin edge would keep the landings off the edge.
- The data slew misses are on placement buffers after the ECO's repair with
  a 10% margin; the ECO does not report slew per corner before the router
  runs again.
