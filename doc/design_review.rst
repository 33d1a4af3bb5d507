SCONE-SDM design review
=======================

The plan was reviewed before design work against the requirements, by working
concrete cases through it. A second reading of the plan found five more cases
(rows 9 to 13). Every row names the test or run that covers it and whether that
test has run. The run names are those of the testbench (``+test=...``) and of
the run records in ``runs/`` (run ``function`` is in
``runs/function_run.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run, and status
   * - 1
     - The kit's ``fakeram_256x64`` model ORs new data into the stored word,
       so from the third segment on a buffer that held ones reads back ones.
     - high
     - Own replace-on-write models of both macros are used in every
       simulation, and the kit's models are in no file list.
     - ``+test=stalls`` (three or more segments, the third the complement of
       the first in the same buffer pair), passed in run ``function``
   * - 2
     - Handshakes take a transfer after a reset asserts, and a core reset
       shorter than a ``buf_clk`` period can be missed, so stale words are
       read again.
     - high
     - Asynchronously set reset levels on the own side, a synchronizer on
       the other side, and an acknowledgement that holds each side until the
       other has acted. ``s_axis_tready`` and ``llr_valid`` are gated by the
       reset levels.
     - ``+test=reset_phase`` (each reset at every phase, ``s_axis_tvalid``
       high, no transfer in reset, a 0.7 ns core reset), passed in run
       ``function``
   * - 3
     - A configuration packet blocks the next segment until the pipeline
       drains, so frequent updates cost throughput.
     - medium
     - Shadows for the region table, prior table and control word. The
       metric table is staged in a segment buffer and its gap is stated in
       the interface.
     - ``+test=config`` (no output gap), ``+test=metric`` (792 cycles against
       900), passed in run ``function``
   * - 4
     - One max* per cycle is not assured on aged views, and a miss costs five
       cycles of latency.
     - high
     - max* built for one cycle, LVT base library, separate decode and
       lookup stages, stage 11 writing into the FIFO head.
     - lone max* trial (+273 ps, ``runs/maxstar_trial.rst``), placed timing of
       the block (+12.7 ps, run classes-3), latency test (11 cycles,
       ``tests/latency``)
   * - 5
     - In shift mode OpenSTA passes no edge through a clock gate whose test
       enable is held at 1, so the flow leaves scan hold unrepaired.
     - medium
     - Clock gates take ``scan_en`` as test enable, and the flow repairs with
       an SDC in which ``scan_en`` and ``test_mode`` are free.
     - closed by run full-6: the sign-off slack check passed hold in shift
       mode at SS and FF with extracted parasitics (51 of 52 slack items
       passed; the one miss is func setup at SS_aged); the own flat timing
       of shift gave hold +35.7 ps at SS_aged and +9.7 ps at FF
   * - 6
     - After a core reset alone the read buffer goes on with its packet, and
       a payload word can be taken as a header.
     - medium
     - The stream side tracks packet boundaries and discards the rest of the
       packet in progress after a core reset.
     - ``+test=core_reset`` (resets at the header, first, middle and last
       word of a segment and a configuration packet), passed in run
       ``function``
   * - 7
     - Under the functional catch-all budget the scan ports would be timed
       at 1 GHz against chain ends anywhere on the die.
     - medium
     - ``scan_in`` and ``scan_out`` are ANDed with ``test_mode`` at the
       boundary.
     - closed by run base-9. In runs full-6 and full-8 the sdc check passed
       (23 of 23 items), func timing passed at every corner, and the
       worst-path reports (20 setup and 15 hold paths a corner) named no
       scan or test port. In run base-9 each of the 18 scan and test ports
       was listed and read on its own in func mode at SS_aged, SS, TT and FF
       (``scripts/port_timing.tcl``, ``runs/own_checks.rst``): none has a
       timed path, because case analysis holds every boundary AND gate at 0
       through ``test_mode``, and ``scan_en`` and ``test_mode`` are constant
       themselves
   * - 8
     - The size estimate left out the kit's overheads, so the 52% outline
       was too small.
     - medium
     - Instances are counted without taps, and ``NUM_CLASSES`` is chosen
       from the first synthesis and placement.
     - trial synthesis and placement for ``NUM_CLASSES`` 3 and 4
       (``runs/classes_trial.rst``): 72,511 and 83,180 placed instances, 3
       chosen
   * - 9
     - Two updates of one table with no segment between them hang the
       stream, because the first waits for a segment that is queued behind
       the second.
     - high
     - A shadow is copied as soon as the segments received before it have
       been looked up, without waiting for a later segment.
     - ``+test=config`` (two region packets in a row, and region, dropped
       segment, region), passed in run ``function``
   * - 10
     - A table update overtakes a segment that is already loaded, and
       whether it does depends on backpressure.
     - high
     - Each update records the number of segments before it and is applied
       only after their last pairs have been looked up.
     - ``+test=config``, ``+test=stalls``, passed in run ``function``
   * - 11
     - A new scale shift reaches the last cells of the previous segment,
       which are still between stages 2 and 10.
     - high
     - The shift is read at stage 2 with the tables and carried with each
       pair to stage 11.
     - ``+test=config`` (shift change between back-to-back segments), passed
       in run ``function``
   * - 12
     - A metric update cut short by a fault or a reset leaves a table that is
       partly new.
     - high
     - The packet is staged in a free segment buffer and copied only when
       complete. A record of it survives a core reset and restarts the copy.
     - ``+test=metric`` (cut-short packet), ``+test=core_reset`` (resets
       during a metric copy), passed in run ``function``
   * - 13
     - A core reset gates ``s_axis_tready`` asynchronously, so the read
       buffer and the packet tracker can disagree on a transfer. The stream
       reset reached the decoder through one retiming flip-flop.
     - high
     - Each reset reaches the other domain through a synchronizer in both
       assertion and release, and ``s_axis_tready`` falls on a ``buf_clk``
       edge for a core reset.
     - ``+test=reset_phase``, ``+test=both_reset``, passed in run
       ``function``
   * - 14
     - The reset pins reach one-stage registers of the reset unit (the
       hold levels, the stop acknowledgement, the flush timer's first stage
       and the flush acknowledgement), whose outputs feed more than one
       flip-flop or a flip-flop of the other clock, so the reset scheme of
       the sign-off crossings check fails (run full-6). A change after the
       RTL freeze, with that report as its reason.
     - medium
     - Each hold level is set by the last stage of its own synchronizer.
       The acknowledgements and the flush timer are cleared by a further
       two-stage synchronizer of the pin in the acknowledging domain. Each
       pin reaches only synchronizer chains whose first stage feeds only the
       second.
     - ``signoff run --only crossings`` on the floorplan netlist passes (8
       of 8 items, 16 reset crossings, run reset-fix); bench, coverage and
       mutants pass in run reset-fix, with a new survivor on the first
       stage of the stop acknowledgement's clear (listed); the front unit
       test and the four-state test pass
   * - 15
     - A completed metric packet waiting behind a held segment is lost when
       the core side sees both resets at once: both pins together, or two
       separate pulses a few ns apart, whose hold levels then overlap. The
       record of the staged packet was cleared by the power-on reset level,
       so the copy never ran and later segments were decoded with the old
       metric table, with no pulse on ``err_packet``. A change after the RTL
       freeze, with that failing case as its reason.
     - high
     - The record has no reset and is kept through either reset or both.
       Its power-on value is undefined, and at worst one copy of undefined
       buffer contents reaches metric tables that are not yet loaded. The
       other registers that the power-on levels clear are the shadow
       pending flags, which the same reset cycle applies, and the input FIFO
       write pointer, whose FIFO either reset empties.
     - ``+test=reset_pending`` (a metric update, then region, prior and
       control updates, each waiting at both resets together, core first
       and stream first 2 ns apart) fails before the change and passes
       after. Row 16 replaces this fix.
   * - 16
     - With the record of row 15 left without a reset, its power-on value
       is unknown and every core reset loads the job queue and the buffer
       pair states from it. In the four-state test from unknown state,
       ``s_axis_tready``, ``llr_valid``, ``llr_last`` and ``err_packet``
       stay unknown after the power-on reset (31,826 of 31,973 edges), and
       the test passed only with the record forced. At the pins both resets
       together on a running block look like a power-on, so a record that
       power-on defines cannot also be kept through both resets together. A
       change after the RTL freeze, with that failing test as its reason.
     - high
     - The power-on level clears the record, and a core reset in the same
       cycle loads the queue and pair states as if it were clear. The
       interface defines both resets together as a power-on that loses a
       metric packet not yet copied in full, gives the separation at which
       two resets act each alone (twelve ``core_clk`` periods plus six
       ``buf_clk`` periods), and asks the host to send such a packet again.
     - Four-state test from unknown state with nothing forced fails before
       the change and passes after. ``+test=reset_pending`` (both resets at
       once and 2 ns apart lose the packet, 22 ns apart keep it) fails
       before the change and passes after. The front unit test checks the
       power-on level against the pins and fails on a reset unit that
       raises it for either reset alone. Run power-record in
       ``runs/function_run.rst``

No requirement was eased.
