Choice of NUM_CLASSES
=====================

The design was synthesized and placed at full size with ``NUM_CLASSES`` = 4
and 3, from the same RTL, scripts and constraints, each in its own build
folder (``make repair NUM_CLASSES=N SYNTH_DIR=build/cN/synth
PNR_DIR=build/cN/pnr THREADS=5``). The floorplan script sized each die for 52%
utilization from its own netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - ``NUM_CLASSES`` = 4
     - ``NUM_CLASSES`` = 3
   * - synthesized cells (with 8 macros)
     - 72,006
     - 62,676
   * - flip-flops
     - 12,983
     - 12,095
   * - synthesized area
     - 18,334 um2
     - 17,156 um2
   * - die
     - 241.11 x 161.46 um
     - 233.01 x 156.06 um
   * - instances after placement (taps not counted)
     - 81,698
     - 71,014
   * - instances after repair
     - 83,180
     - 72,511
   * - taps
     - 4,882
     - 4,752
   * - utilization after repair
     - 54.7%
     - 54.8%
   * - worst setup slack after repair
     - +5.9 ps
     - +12.7 ps
   * - worst register-to-register slack after repair
     - +139.1 ps
     - +161.3 ps

Three classes land nearer the 48,000 instances of the plan, so the top's
default is ``NUM_CLASSES`` = 3. Both values are well above the estimate. The
plan counted about 34,000 cells of logic beside the flip-flops, and synthesis
maps about 50,000: each max* takes about 200 cells with the delay-oriented
ABC script (the lone trial found 39% more cells than the area-oriented script
for 184 ps more slack), every ``DFFHQNx1`` that feeds another flip-flop needs
an inverter on its QN output (about 7,400 in all), and placement adds about
8,000 buffers for the 70 ps slew limit.

In both runs the worst path is the chain end behind ``scan_out[1]``, timed
against the functional half-period budget because the repair SDC leaves
``test_mode`` free. In the functional sign-off mode ``test_mode`` is 0 and the
port is constant, so that path does not exist there. The worst
register-to-register path of the chosen run is a class-level max* of lane 0::

    Startpoint: u_lane0.s5_score_q[90]$_DFF_P_
    Endpoint: u_lane0.u_class.g_three.class_metric[38]$_DFF_P_
       74.5   74.5 v u_lane0.s5_score_q[90]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      ...
       14.3  779.7 ^ _085826_/Y (NOR2x1_ASAP7_75t_L)
             941.0   data required time
            -779.7   data arrival time
             161.3   slack (MET)

Eight of the 23 cells on this path are placement buffers. Placed timing is
within the 5% of the period that the trial netlist must reach (worst slack
no worse than -50 ps), with ideal clocks.

Mapping script
--------------

The size above comes mostly from the delay-only ABC script, so the chosen
configuration was run once more with ABC's own script for the same 850 ps
target, which maps for delay and then recovers area (run classes-3-area, from
a scratch copy of the synthesis script that differed in that line alone).

.. list-table::
   :header-rows: 1

   * - figure
     - delay-only script (classes-3)
     - ABC's own script (classes-3-area)
   * - synthesized cells
     - 62,676
     - 51,114
   * - buffers and inverters after synthesis
     - about 4,000 and 9,600
     - 2,744 and 6,497
   * - die
     - 233.01 x 156.06 um
     - 226.53 x 151.74 um
   * - instances after repair
     - 72,511
     - 59,584
   * - worst setup slack after repair
     - +12.7 ps
     - +3.8 ps
   * - worst register-to-register slack after repair
     - +161.3 ps
     - +62.1 ps

The worst register-to-register path of classes-3-area runs from a stage-6
class register to a stage-7 state metric of lane 0, with 62 ps to spare
before the clock tree. That margin is expected to carry the tree's skew and
the routed wires, and the block lands 13,000 instances nearer the plan, so
the synthesis script now uses ABC's own script. Its worst setup slack is
again the chain end behind ``scan_out[1]`` under the repair SDC. After repair
four pins remain 0.31 ps over the 70 ps slew limit.

Not run in this trial: the clock tree, hold repair, routing, and sign-off
timing in the ``func`` and ``shift`` modes. The slew report after repair still
lists ``s_axis_tready`` at 91.8 ps against 70 ps, and two pins 1.7 ps over.
