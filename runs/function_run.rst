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
  table's recorded segment count (bit 0 inverted). The count matters only for
  an update that is still pending when the core reset releases. In functional
  mode an update can complete at the latest at the edge at which the retimed
  core reset rises, and it is applied two cycles later while the reset still
  holds, because the reset lasts until the stream side has answered. No test
  was found that reaches it, and the proof that the mutant changes no output
  did not finish. It was analysed by reasoning only.
