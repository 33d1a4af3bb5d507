Own checks on bad inputs
========================

Every check that the project writes was run once on an input made to fail
it, to show that it can fail. The bad inputs were scratch copies in the build
folder and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - check
     - bad input
     - result
   * - model self-test (``tests/test_model.py``)
     - a model copy whose max* correction for a difference of 0 returns 2
     - 4 tests failed, exit 1
   * - vector check (``gen_cases.py --check``)
     - one line of ``config.llr.hex`` changed
     - stale vectors, exit 1
   * - lane unit test
     - an RTL copy with the same wrong correction
     - 1,361 mismatches, exit 1
   * - front unit test
     - RTL copies with an early table apply, no stream-side drop after a core
       reset, and a region header that does not wait
     - each failed with its own message; three hazards that need
       metastability or a window near 1 ns were not reached by simulation
   * - mid unit test
     - a corrupted region table, and six altered RTL copies (swapped lane
       cells, no wait for the pipeline, wrong shift-bank select, wrong metric
       phase, 17 credits, broken head refill)
     - every one failed; the last one hung, which led to the cycle limit and
       time-out the test now has
   * - latency test
     - a limit of 10 cycles
     - FAIL, exit 1
   * - four-state test
     - the RTL before the output head's last flag had a reset
     - ``llr_last`` unknown on 2,921 edges, FAIL
   * - top-level testbench
     - faults in a behavioural stand-in of the block (ready not forced low
       in reset, late ready, data changing while stalled, one wrong LLR bit,
       no discard after a core reset, idle cycles between segments, a long
       metric gap, a hung output, short or inconsistent vector files)
     - each run failed with the matching message
   * - technology set-up
     - a corrupted kit copy (non-numeric table value, truncated file, unknown
       unit)
     - exit 1 with the fault named
   * - flow: constraint matching nothing
     - an SDC naming a missing FIFO register
     - floorplan stage stopped on STA-0349
   * - flow: unconstrained endpoint
     - an SDC without the ``err_packet`` output delay
     - "There is 1 unconstrained endpoint", exit 1
   * - flow: illegal macro
     - ``u_lb2.u_mem`` moved by 10 nm; again, after the check was narrowed
       to the site grid, moved 10 nm east on the power grid database
     - pdn stage stopped, "off the site and row grid"; the second time
       "illegal macro placement: u_lb2.u_mem is off the site grid"
   * - flow: unconnected supply
     - a grid without the macro grid, and a restricted VSS connection
     - PSM-0069, and 20,191 open pins reported
   * - floorplan and scan check
     - a line buffer turned to R0 with ``llr_valid`` on the west edge, and a
       chain cut at one scan input
     - 4 FAIL items, and "chain 2 forks or breaks after 635 flops"
   * - lone max* trial
     - a 600 ps clock
     - -38.7 ps, exit 1
   * - scan shift simulation (``tests/scan``)
     - a placed database with one flop skipped in chain 3, a cut scan input
       in chain 5 and the heads of chains 1 and 2 swapped
     - 4 of 8 chains failed, exit 1
   * - clock trunk layers (``scripts/check_clock_layers.tcl``)
     - a global route with the clock layers opened to M2 to M7
     - 335 trunk nets below M6, exit 1
   * - SLVT share (``scripts/check_slvt.tcl``)
     - a placed database with every third low- or regular-Vt cell swapped to
       its SLVT twin
     - "SLVT share 33.33% of 58622 instances", FAIL, exit 1
   * - flat timing (``scripts/flat_timing.tcl``)
     - a netlist and SPEF that do not exist
     - "missing ... none.v", FAIL, exit 1; on the final netlists of runs
       full-6 and full-7 it failed on real slack misses at func SS_aged
       (-23.3 and -2.9 ps)
   * - flow: line-buffer pin across a router box (macro stage)
     - the south line buffers unmirrored (R0), as before this check
     - macro stage stopped, "line-buffer pins across a boundary of the
       router's boxes: u_lb1.u_mem/wd_in[13]"
   * - flow: line-buffer track fit (macro stage)
     - the rule that each pin needs an M3 track through it and no M5 track
       through it or on its edge, run from the first column position
     - the count was 278 pins off the tracks at 19.062 um and at 35.856 um,
       and the column was stepped on; the stop for a column with no fitting
       position within eight sites has not been triggered
   * - flow: macro pins on M4 track centres (macro stage)
     - a copy of the macro stage whose north-row search stops at its first
       position, which leaves the north line buffers flush with the core edge
     - macro stage stopped, "278 macro pins off the M4 track centres, first
       u_lb0.u_mem/rd_out[0] ..."; the stop for no fitting row within 40 has
       not been triggered
   * - flow: wire capacitance after extraction (route and ECO stages)
     - a session on run full-7's ECO database whose SPEF write and read were
       replaced by empty procedures, as the stages extracted before
     - stopped, "no wire capacitance on llr_ready at SS_aged after reading
       ..."
