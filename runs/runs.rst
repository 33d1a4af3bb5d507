SCONE-SDM runs
==============

Each row is one run of the flow on the full design. Slack is at SS_aged with
ideal clocks, 30 ps of uncertainty and 5% derate, read by the flow's repair
SDC, in which ``scan_en`` and ``test_mode`` are free. Hold, overflow and DRC
are not measured before the clock tree and routing. From the clock tree on,
clocks are propagated, hold is read on the fresh SS and FF views, and slack
is read with the SDC again after the tree. Instances are placed
standard cells and macros without taps. The record of each run is in the file
named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 8 7 8 6 10 13 12

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - instances
     - die (um), utilization
     - record
   * - max* alone
     - placement
     - +273.2
     - 0
     - not run
     - not run
     - not run
     - 12,591
     - trial block
     - ``maxstar_trial.rst``
   * - classes-4
     - timing repair after placement
     - +5.9
     - 0
     - not run
     - not run
     - not run
     - 83,180
     - 241.11 x 161.46, 54.7%
     - ``classes_trial.rst``
   * - classes-3
     - timing repair after placement
     - +12.7
     - 0
     - not run
     - not run
     - not run
     - 72,511
     - 233.01 x 156.06, 54.8%
     - ``classes_trial.rst``
   * - classes-3-area
     - timing repair after placement
     - +3.8
     - 0
     - not run
     - not run
     - not run
     - 59,584
     - 226.53 x 151.74, 54.6%
     - ``classes_trial.rst``
   * - cts-1 (from classes-3)
     - global route
     - -87.3
     - -1,664.4
     - -0.6 (FF)
     - 0
     - not run
     - 85,736
     - 233.01 x 156.06
     - ``cts_trial.rst``
   * - cts-2
     - global route
     - -12.3
     - -12.3
     - +2.5 (FF)
     - 0, after 1,350 removed
     - not run
     - 73,472
     - 226.53 x 151.74
     - ``full_pass.rst``
   * - cts-3
     - clock tree
     - +0.9
     - 0
     - -84.1 (SS_aged)
     - not run
     - not run
     - 78,191
     - 226.53 x 151.74
     - ``full_pass.rst``
   * - full-1 (``make signoff``)
     - global route; detailed route stopped five times, the sixth attempt not finished
     - +2.0
     - 0
     - +9.5 (FF)
     - 0
     - not reached
     - 77,606
     - 226.53 x 151.74, 52.0%
     - ``full_pass.rst``
   * - full-2 (``make signoff``, resumed from the macro stage)
     - detailed route, first iteration; stopped in the router's connectivity check (DRT-0206)
     - +0.6
     - 0
     - +9.8 (FF)
     - 0
     - 23,420 markers after the first iteration
     - 79,739
     - 226.53 x 151.74
     - ``full_pass.rst``
   * - full-3 (``make signoff``, resumed from the macro stage)
     - detailed route, first iteration; stopped in the same check on the same pin
     - -64.5 (``scan_out[1]`` under the repair SDC; registers +2.3)
     - -64.5
     - +10.0 (FF)
     - 0
     - not kept
     - 78,564
     - 226.53 x 151.74
     - ``full_pass.rst``
   * - full-4 (``make signoff``, resumed from the macro stage)
     - detailed route, iteration 10 of the router; stopped by hand at 1,268 markers, not converging
     - +1.0
     - 0
     - +9.8 (FF)
     - 0
     - 1,268 router markers after iteration 10
     - 76,280
     - 226.53 x 151.74
     - ``full_pass.rst``
   * - full-6 (``make signoff``, resumed from the macro stage)
     - sign-off verdict: SIGNOFF FAIL, 22 checks passed, 6 failed
     - -23.3 (sign-off, one input-port path)
     - -23.3
     - +2.2 (sign-off)
     - 0
     - 75 router markers, DRC deck pass, 2 LVS shorts
     - 80,520
     - 226.53 x 151.74, 51.8%
     - ``full_pass.rst``
   * - full-7 (``make signoff`` from a clean checkout, uninterrupted)
     - sign-off verdict: SIGNOFF FAIL, 21 checks passed, 4 failed, 3 open
     - -2.9 (sign-off, one input-port path)
     - -2.9
     - +0.9 (sign-off)
     - 0
     - 3 router markers, DRC deck pass, LVS pass
     - 80,765
     - 226.53 x 151.74, 51.8%
     - ``full_pass.rst``
   * - full-8 (``make signoff`` from a clean checkout, uninterrupted)
     - sign-off verdict: SIGNOFF FAIL, 24 checks passed, 2 failed, 2 open
     - +25.5 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 3 router markers, DRC deck pass, LVS pass
     - 79,977
     - 226.53 x 151.74, 51.8%
     - ``full_pass.rst``
   * - base-9 (``make signoff`` of ``636a8f5``, ECO and later stages rerun from a checkout of the same commit)
     - sign-off verdict: SIGNOFF OPEN, 25 checks passed, 3 open
     - +22.5 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 2 router markers, DRC deck pass, LVS pass
     - 79,769
     - 226.53 x 151.74, 51.8%
     - ``closure_trials.rst``
   * - cts-b1 to cts-b5 (clock tree stage on base-9's placement)
     - clock tree
     - +1.5 (cts-b5)
     - 0
     - -0.7 at FF before routing (cts-b5)
     - not run
     - not run
     - 69,050 (cts-b5)
     - 226.53 x 151.74, 51.8%
     - ``closure_trials.rst``
   * - grt-b4 (global route of cts-b4)
     - global route
     - +5.2
     - 0
     - -2.5 at FF
     - 0
     - not run
     - 74,153
     - 226.53 x 151.74, 51.8%
     - ``closure_trials.rst``
   * - eco-b1 (ECO of ``ae42952`` on base-9's route)
     - ECO, one round and part of a second
     - +24.0
     - 0
     - +2.0 at FF
     - 0
     - 2 router markers
     - not counted
     - 226.53 x 151.74, 51.8%
     - ``closure_trials.rst``
   * - trunk-1 to trunk-11 (trunk nets routed first, on base-9's global route)
     - detailed route
     - +24.1 (trunk-7)
     - 0
     - +0.0 at FF (trunk-7)
     - 0
     - 3 router markers, 341 check_drc markers (trunk-7)
     - as base-9
     - 226.53 x 151.74, 51.8%
     - ``trunk_trial.rst``
   * - full-9 (``make signoff`` from a clean checkout of ``5ea07d8``, uninterrupted)
     - sign-off verdict: SIGNOFF FAIL, 24 checks passed, 3 failed, 1 open
     - -6.8 (sign-off, one endpoint)
     - -6.8
     - +1.0 (sign-off)
     - 0
     - 0 router markers, DRC deck pass, LVS pass
     - 68,765
     - 226.53 x 151.74, 51.8%
     - ``closing_run.rst``
   * - full-9-eco (ECO of ``b14097f`` on full-9's route, then fill, views and sign-off)
     - sign-off verdict: SIGNOFF FAIL, 24 checks passed, 3 failed, 1 open
     - -1.6 (sign-off, one endpoint)
     - -1.6
     - +2.0 (sign-off)
     - 0
     - 1 router marker, DRC deck pass, LVS pass
     - 68,795
     - 226.53 x 151.74, 51.8%
     - ``closing_run.rst``
   * - c1 to c6 (clock tree trials on full-9's placement)
     - global route (c3, c6); after the tree (c1, c4, c5)
     - -2.0 (c3, global route)
     - not recorded
     - hold buffers 1,728 and 94 (c3)
     - 0
     - not run
     - not counted
     - 226.53 x 151.74
     - ``closure_trials.rst``
   * - e1 (ECO of ``d945c82`` on full-9's route, then fill, views and sign-off)
     - sign-off verdict: SIGNOFF FAIL, 26 checks passed
     - +24.1 (sign-off)
     - 0
     - -3.7 at FF (sign-off, 2 endpoints)
     - 0
     - 0 router markers, DRC deck pass, LVS pass
     - 68,667 placed cells
     - 226.53 x 151.74
     - ``closure_trials.rst``
   * - t1 (clock trunk repair of ``4a51024`` on full-9-eco's ECO, then fill, views and sign-off)
     - sign-off verdict: SIGNOFF FAIL
     - -2.6 (sign-off)
     - not recorded
     - not recorded
     - 0
     - 28 router markers, DRC 8, LVS 2 shorts
     - as full-9-eco
     - 226.53 x 151.74
     - ``closure_trials.rst``
   * - full-10 (``make signoff`` from a clean checkout of ``d1d94d7``)
     - stopped by hand in the first ECO round, after t1
     - -2.0 (global route, as c3)
     - not recorded
     - not recorded
     - 0
     - not run
     - not counted
     - 226.53 x 151.74
     - ``closure_trials.rst``
   * - full-11 (``make signoff`` from a clean checkout of ``59b541c``, uninterrupted, 12 threads)
     - sign-off verdict: SIGNOFF FAIL, 25 passed; failed slack and electrical only on pending rows with nothing under them
     - +21.4 (sign-off)
     - 0
     - +5.2 at FF (sign-off)
     - 0
     - 0 router violations, DRC deck pass, LVS pass
     - 69,048
     - 226.53 x 151.74, 51.8%
     - ``closing_run.rst``
   * - rel-1 (release run: ``make signoff`` from a clean checkout of ``f785303``, uninterrupted, 12 threads, then ``--release``)
     - sign-off verdict: SIGNOFF PASS, 28 passed; release: SIGNOFF PASS, 28 passed
     - +21.5 (sign-off)
     - 0
     - +4.4 at FF (sign-off)
     - 0
     - 0 router violations, DRC deck pass, LVS pass
     - 69,045
     - 226.53 x 151.74, 51.8%
     - ``closing_run.rst``
   * - trunk ECO b (rel-1's filled layout, one pass, every other net FIXED, 6 threads)
     - trunk route; 126.9 um of trunk wire below M6 left on 94 nets
     - not timed
     - not timed
     - not timed
     - not run
     - 5 router markers
     - 69,045
     - 226.53 x 151.74, 51.8%
     - ``trunk_eco.rst``
   * - rel-2 (``make signoff`` from a clean clone of ``11326d7``, continued after the fill at ``ead933c``, ``cc502bf`` and ``460c4be``, 12 threads)
     - sign-off verdict: SIGNOFF PASS, 28 passed, frozen check passed; trunk wire below M6 14.8 um on 13 nets
     - +24.0 (sign-off)
     - 0
     - +4.3 at FF (sign-off)
     - 0
     - 0 router violations, DRC deck pass, LVS pass
     - 69,048
     - 226.53 x 151.74, 51.8%
     - ``trunk_eco.rst``
   * - slew-dev (``make final`` from a clean clone of ``f8124e2``, 8 threads, stopped by hand in the trunk ECO's third pass)
     - ECO round 3; 6 clock pins over 45 ps at SS_aged (46.2 ps)
     - +21.2 (flow)
     - 0
     - +4.4 at FF (flow)
     - 0
     - 0 router violations
     - not counted
     - 226.53 x 151.74, 51.8%
     - ``slew_run.rst``
   * - trial eco4 (fourth ECO round, clock slew and hold only, on slew-dev's ``6_eco.odb``, 4 threads)
     - ECO route; no clock pin over 45 ps
     - +15.0 (flow)
     - 0
     - -3.2 at FF (flow)
     - not run
     - 0 router violations
     - not counted
     - 226.53 x 151.74, 51.8%
     - ``slew_run.rst``
   * - trial eco5 (fifth ECO round on eco4's result, 6 threads)
     - ECO route; no clock pin over 45 ps
     - +13.9 (flow)
     - 0
     - +2.3 at FF (flow)
     - not run
     - 0 router violations
     - not counted
     - 226.53 x 151.74, 51.8%
     - ``slew_run.rst``
   * - rel-3 (``make signoff`` from a clean clone of ``cec6f68``, uninterrupted, 8 threads; RTL ``81c2463``)
     - sign-off verdict: SIGNOFF FAIL, 27 passed, frozen could not run (trunk ECO stopped, DRT-1231)
     - +16.0 (sign-off)
     - 0
     - +5.2 at FF (sign-off)
     - 0
     - 0 router violations, DRC deck pass, LVS pass
     - 70,581
     - 226.53 x 151.74, 51.8%
     - ``slew_run.rst``
   * - trials pa, pr, pn (trunk ECO passes on rel-3's ``6_fill.odb``, 6 threads)
     - trunk route; pa and pr stopped in pass 1 on the same pin (DRT-1231); pn passed it in pass 2, stopped on a second pin, its passes 3, 4 and 5 left 46, 22 and 16 trunk nets below M6 (212 before)
     - not timed
     - not timed
     - not timed
     - not run
     - pn: 6 router markers on 12 nets after pass 3, 1 on 2 nets after passes 4 and 5
     - 70,581
     - 226.53 x 151.74, 51.8%
     - ``slew_run.rst``
   * - rel-4 (``make signoff`` from a clean clone of ``281260f``, 12 threads)
     - stopped by hand in placement when trial pa failed
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 226.53 x 151.74
     - ``slew_run.rst``
   * - rel-5 (``make signoff`` from a clean clone of ``f9de4d5``, uninterrupted, 12 threads; RTL ``81c2463``)
     - sign-off verdict: SIGNOFF FAIL, 27 passed, the one failed item a stale pending row (frozen passed); own misses: trunk layers 5.5 um, skew 101.2 ps
     - +14.9 (sign-off)
     - 0
     - +0.5 at FF (sign-off)
     - 0
     - 0 router violations, DRC deck pass, LVS pass
     - 70,581
     - 226.53 x 151.74, 51.8%
     - ``slew_run.rst``
   * - rel-6 (``make signoff`` from a clean clone of ``1436131``, uninterrupted, 12 threads; RTL ``81c2463``)
     - sign-off verdict: SIGNOFF PASS, 28 passed; own misses: trunk layers 3.2 um, skew 101.2 ps
     - +14.2 (sign-off)
     - 0
     - +4.3 at FF (sign-off)
     - 0
     - 0 router violations, DRC deck pass, LVS pass
     - 70,582
     - 226.53 x 151.74, 51.8%
     - ``slew_run.rst``
   * - rel-7 (``make signoff`` from a clean clone of ``1f3faec``, uninterrupted, 12 threads; RTL ``0553c36``)
     - sign-off verdict: SIGNOFF FAIL, 27 passed, clocks failed (port skew 61.9 ps at SS_aged); own misses: skew 289.4 ps, trunk layers 4.5 um, clock slew check stopped on an unloaded net
     - +7.7 (sign-off)
     - 0
     - +4.4 at FF (sign-off)
     - 0
     - 0 router violations, DRC deck pass, LVS pass
     - 70,295
     - 226.53 x 151.74, 51.8%
     - ``slew_run.rst``
   * - rel-8 (``make signoff`` from a clean clone of ``2025c28``, uninterrupted, 12 threads; RTL ``0553c36``)
     - sign-off verdict: SIGNOFF FAIL, 27 passed, clocks failed on two stale pending rows (nothing failed under them); with the rows removed, the command on the same results gave SIGNOFF PASS, 28 passed; own miss: trunk layers 16.4 um; skew 76.9 ps
     - +25.3 (sign-off)
     - 0
     - +4.1 at FF (sign-off)
     - 0
     - 0 router violations, DRC deck pass, LVS pass
     - 71,281
     - 226.53 x 151.74, 51.8%
     - ``slew_run.rst``
