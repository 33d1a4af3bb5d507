Function checks on the RTL
==========================

Run ``function``: ``signoff run signoff/scone_sdm.toml --only
lock,design,bench,coverage,mutants -j 6`` on the RTL with ``NUM_CLASSES`` = 3,
after the vectors were regenerated for three classes. The verdict is SIGNOFF
PARTIAL, because only these checks were asked for, and every one of them
passed. The same command runs in CI.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bench runs passing
     - 12 of 12, 8.1 s of simulation
   * - ``bench_cells_per_cycle`` (goal at least 1.995)
     - 2.0
   * - ``bench_config_gap_cycles``
     - 0
   * - ``bench_metric_gap_cycles`` (interface limit 900)
     - 792
   * - lines covered
     - 97.3%
   * - branches covered
     - 99.2%
   * - mutants caught, all modules
     - 29 of 30
   * - mutants caught, control logic
     - 20 of 20

The first draw, with the four-class vectors, left three survivors. Two were
answered with better tests: the workload's tables now make every max* of both
lanes see every difference from -17 to +17 (checked by the generator), and the
core-reset run now resets the block again during a restarted metric copy and
sweeps a core reset across the completion of a table update. A third survivor
of that draw (the correction step of one stage-6 max*) left the draw when the
module paths changed with three classes, and the new table check reaches it by
construction.

One survivor remains, and it is a listed weakness of the bench:

- ``rtl/scone_packet_decoder.sv:387``, the value to which a core reset sets a
  table's recorded segment count (bit 0 inverted). It stays unreached in
  functional mode, for the reasons below.

The recorded count is read only by ``count_match``, and that matters only in
a cycle with ``core_reset_q`` low, a table update pending and not fresh. The
count is loaded by the same table finish that sets the update pending, so the
reset value can only be read if an update is pending after a core reset with
no table finish since. In functional mode that cannot happen:

#. No table finishes during a core reset, because the input FIFO shows no
   word while ``core_reset_q`` is high (``fifo_valid`` in
   ``rtl/scone_ingest.sv``).
#. A pending update is applied through the ``core_reset_q`` term of
   ``apply`` by the second cycle of the reset. In the first cycle the fresh
   flag can hold it back, and the flag then clears because no finish follows.
#. ``core_reset_q`` follows ``core_hold_q``, which falls only after the
   three-stage stop acknowledgement, so every functional core reset lasts at
   least four ``core_clk`` cycles, for any pulse length and clock phase.

A second attempt to reach the mutant was made in run ``function-2`` on a
scratch copy of the testbench. A monitor bound into the decoder counted the
cycles in which the reset value would be read. It counted none in the twelve
bench runs and none in a new sweep of 90 core resets (pulses of 0.3 ns and
10 ns, 45 offsets from 0.05 to 8.85 ns after the last word of region, prior
and control updates, with the next segment in flight). Both the design and
the mutant passed that sweep.

The mutant is reached only in test mode, where ``core_rst_n`` drives the
core reset directly and a pulse can cover a single ``core_clk`` edge. A
scratch test that stopped both clocks, set ``test_mode`` with ``scan_en`` low,
ran both clocks at 100 MHz and swept a 10.2 ns reset across the end of region
and prior updates killed the mutant (the bench's watchdog fired on the
mutant, and the design passed). The test was not added to the bench, because
the specification defines test mode for scan only and gives no reset contract
for traffic in it. The same scratch test also showed that, in test mode, a
core reset 1 to 19 ns after an update's last word can raise ``err_packet`` for
a dropped packet, since the FIFO flush takes the synchronized write pointer
while the last words are still crossing. That lies outside the functional
reset contract and is listed as a finding, not as a miss. The mutant stays
listed, with this argument. No formal proof was completed.

Run reset-fix
-------------

The sign-off of run full-6 failed the reset scheme of the crossings check,
because both reset pins also reached one-stage registers of the reset unit
whose outputs fed more than one flip-flop or a flip-flop of the other clock
(the hold levels, the stop acknowledgement, the flush timer's first stage and
the flush acknowledgement). The reset unit was changed after the RTL freeze
with that report as its reason (design review, row 14). Each hold level is
now set by the last stage of its own synchronizer, and the acknowledgements
and the flush timer are cleared by a further two-stage synchronizer of the
pin in the acknowledging domain.

The crossings check reads the final layout database, so it was run on the
floorplan database of the new netlist through a copy of
``signoff/scone_sdm.toml`` outside the repository whose ``files.odb`` names
``build/pnr/2_pins.odb``. That copy is no sign-off.

.. list-table::
   :header-rows: 1

   * - item of ``signoff run --only crossings``
     - full-6 (final netlist)
     - reset-fix (floorplan netlist)
   * - ``reset/core_rst_n``
     - fail: ``u_flush_delay_1``, ``u_flush_done``, ``u_stream_hold`` and 2
       more must feed one flip-flop of their own clock
     - pass, 16 crossings
   * - ``synchroniser/u_reset.u_core_hold.*``
     - pass, 4 crossings
     - pass, 4 crossings
   * - items passed
     - 5 of 7 (with the stale shift-mode entry)
     - 8 of 8

The first ``signoff run --only lock,design,bench,coverage,mutants`` on the
changed RTL passed with a new survivor, the first stage of the stop
acknowledgement's clear stuck unset (``rtl/scone_rst_sync.sv:39``, instance
``u_reset.u_core_clear``). It releases the clear one ``buf_clk`` edge early,
so the stream side leaves a core reset one edge early in some clock phases.
The testbench now times every release of a core reset alone, from the
release to the rise of ``s_axis_tready``, against a model of the documented
sequence on the edges that it recorded. With it, run reset-fix
(``--only bench,coverage,mutants -j 4``) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bench runs passing
     - 12 of 12, 4.7 s of simulation
   * - core resets timed against the model
     - 55 (34 in ``+test=core_reset``, 21 in ``+test=reset_phase``), all
       at the model's edge (7 or 8, within the interface's twelve)
   * - lines, branches covered
     - 97.3%, 99.2%
   * - mutants caught, all modules and control logic
     - 29 of 30, 20 of 20

The new survivor is caught in ``+test=reset_phase``, where in 13 of the 21
releases ``s_axis_tready`` rose one or two edges before the model's edge.
The packet decoder's survivor above remains. Gate-level simulation of the
timing check was not run in reset-fix. It runs in the sign-off of the next
layout run.

Run record-fix
--------------

A completed metric packet that waits for its copy behind a held segment was
lost when the core side saw both resets at once. With ``llr_ready`` low, a
segment A fills one buffer and a metric packet M completes in the other;
``core_rst_n`` and ``buf_rst_n`` then come together for 10 ns, or one after
the other 2 ns apart. After the release, segment B was decoded with the
metric table from before A, and nothing at the ports showed it. The reset
unit raises its power-on level ``power_reset_core`` whenever the core side
holds both reset levels, and the two levels overlap for two separate resets
a few ns apart too. That level cleared ``record_valid_q``, so the copy was
never queued again.

The record now has no reset. The other registers that the power-on levels
clear were read for state that the reset table keeps: the shadow pending
flags (cleared in the cycle in which the core reset applies the shadow, so
no update is lost) and the input FIFO write pointer (either reset empties
the FIFO). The front unit test had excused a metric packet lost at a power
reset, and now checks every metric packet taken whole. The record's
power-on value is undefined, so the four-state test and the front unit test
start it from known values.

.. list-table::
   :header-rows: 1

   * - test
     - before the change (``f8124e2``)
     - after (``81c2463``)
   * - bench ``+test=reset_pending``, metric packet waiting, three reset
       orders
     - BENCH FAIL, "case metric segment 1 beat 0: expected 08cd6fd571a, got
       07c68b8bf39"
     - BENCH PASS
   * - the same with region, prior and control updates waiting
     - pass
     - pass
   * - front unit test, seeds 1 to 3
     - seed 3 fails, "metric packet 175 taken whole but never copied" (seeds
       7 and 8 of 1 to 8 also fail)
     - seeds 1 to 8 pass
   * - four-state test
     - pass
     - pass for each of the four power-on values of the record; with the
       record left unknown it fails (31,826 of 31,973 edges with an unknown
       output)

The bench allows at most 12 runs, so the stall runs of the metric and reset
cases are one run (``+test=stalls +seed=3 +case=metric,reset``). On
``81c2463`` the function checks of ``make test`` in a clean clone gave design
14 of 14, bench 16 of 16, lines 97.3% and branches 99.2%, mutants 29 of 30
and control mutants 20 of 20, with the same survivor as before (the reset
value of a table's recorded segment count).

Run power-record
----------------

With the record of run record-fix left without a reset, its power-on value
is unknown, and every core reset loads the job queue and the buffer pair
states from it. The four-state test had been changed to force the record to
each of its four values before the power-on reset. Run from unknown state
with nothing forced, it fails: ``s_axis_tready``, ``llr_valid``,
``llr_last`` and ``err_packet`` are unknown from shortly after the release
to the end. At the pins, both resets together on a running block cannot be
told from a power-on, so a record that a power-on defines cannot also be
kept through both resets together.

The power-on level clears the record again, and a core reset in the same
cycle loads the queue, the pair states and the next buffer as if the record
were clear (``record_kept``), so no job is queued for a record that is being
cleared. The interface now defines both resets together as a power-on that
loses a metric packet not yet copied in full, says that two resets act
together when they overlap or the later comes within three ``core_clk``
periods of the earlier release, and each alone when it comes at least twelve
``core_clk`` plus six ``buf_clk`` periods (22 ns) after it. The separation
comes from the reset unit: the core hold level stays up for about three
``buf_clk`` and five ``core_clk`` periods after the core release, and the
stream level on the core side for about nine ``core_clk`` and four
``buf_clk`` periods after the stream release.

The four-state test runs once from unknown state. The bench case
``+test=reset_pending`` now has ten scenarios: a metric packet, or region,
prior and control updates, waiting behind a held segment at both resets at
once, at two resets 2 ns apart in either order, and at two resets 22 ns
apart in either order. Where the resets act together, segment A is sent
again and must decode with the old metric table, and then the metric packet
and segment B are sent again. The front unit test excuses a metric packet
that a power-on level lost, and fails where that level rises while no core
pulse and no stream pulse are each within 22 ns. A quarter of its chained
resets now come 22 to 24 ns after the first one's release.

.. list-table::
   :header-rows: 1

   * - test
     - before the change (``17da8c2``)
     - after
   * - four-state test from unknown state, nothing forced
     - FAIL, 31,826 of 31,973 edges with an unknown output, no beat
       delivered
     - PASS, 9,449 edges, none unknown, 2,048 beats and 2 segments
   * - bench ``+test=reset_pending``, metric packet waiting, resets at once
       or 2 ns apart (scenarios 0 to 2)
     - BENCH FAIL, "case metric segment 0 beat 0: expected 06b5d35ae8b, got
       0134525a94b" (segment A sent again decodes with the new table)
     - BENCH PASS
   * - the same with resets 22 ns apart, and every scenario with region,
       prior and control updates
     - pass
     - pass
   * - front unit test, seeds 1 to 3
     - not run
     - pass; 8, 8 and 16 power-on levels and 11, 8 and 8 pairs of resets
       22 ns apart
   * - front unit test, seed 1, on a reset unit whose power-on level is
       raised by either reset (``core_hold_q || stream_seen``)
     - not run
     - FAIL, "both resets acted together after pulses far enough apart to
       act alone"

The bench's case numbers count from 0 within the ten scenarios; the earlier
bench, which expected the metric packet to survive both resets together,
fails on the new RTL ("case metric segment 1 beat 0: expected 08cd6fd571a,
got 07c68b8bf39"), as the interface now says it must. The resets of the
either-way band between three ``core_clk`` periods and 22 ns, partly
overlapping pulses in the bench, and a copy cut part way are not checked by
the bench; the front unit test's random resets reach the band and partial
overlaps, and its check holds there. ``signoff run signoff/scone_sdm.toml
--only lock,design,bench,coverage,mutants -j 4`` on the new RTL and tests
gave design 14 of 14, bench 16 of 16 (``reset_pending`` 0.5 to 0.6 s of wall
time), lines 97.3% and branches 99.2%, mutants 29 of 30 and control mutants
20 of 20, with the same survivor as before.
