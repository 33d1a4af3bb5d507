Lone max* trial
===============

The trial takes the class levels of one lane (``scone_class_lse`` with
``NUM_CLASSES`` = 4, stages 6 and 7) as its top, synthesizes it with the
flow's synthesis script and places it alone on SS_aged. The stage 7 level is
a real max* level with the stage 6 registers before it and the stage 7
registers after it. The stage 6 inputs are driven through the clock-to-output
arc of ``DFFHQNx1``, so the stage 6 level sees a comparable launch. The clock
is ideal (1,000 ps, 30 ps setup uncertainty, derate 1.05 late and 0.95 early),
and wires are estimated from placement.

You run it from the repository root::

    flow/trial/run_trial.sh

The script writes its netlist, report and database to ``build/lane/trial`` and
stops with an error when the worst setup slack is negative.

Result
------

The placed level meets 1.0 GHz on SS_aged with 273 ps of slack. The worst
register-to-register path is a stage 7 max*, 15 cells (four of them placement
buffers) from the stage 6 flop to the stage 7 flop::

    90.05   90.05 v g_four.class_metric[140]$_DFF_P_/QN (DFFHQNx2_ASAP7_75t_R)
    ...
    66.60  611.20 v _11831_/Y (OR5x1_ASAP7_75t_L)
    39.33  650.53 ^ _19648_/Y (XNOR2x2_ASAP7_75t_L)
    29.95  680.48 ^ _19652_/Y (OA211x2_ASAP7_75t_L)
           953.74   data required time
          -680.51   data arrival time
           273.23   slack (MET)

    [flow] worst setup slack 273.2 ps, register to register 273.23 ps

With the derate removed the same database gives 305.6 ps, so the derate costs
about 32 ps on this path. Placement and slew repair added 2,156 buffers to the
10,435 synthesized cells, and no slew or capacitance violation was left.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - synthesis of the trial top
     - cells
     - register to register slack
     - worst slack
   * - ``abc -D 850`` with the default script
     - 7,524
     - 88.8 ps
     - 86.5 ps
   * - ``abc -D 850`` with the delay-oriented script of the flow
     - 10,435
     - 273.2 ps
     - 273.2 ps

The first run used the synthesis script as it stood before its ABC script was
changed. Its critical path had 15 cells with chains of ``AND5x1``, ``OR5x1``
and ``OR4x1``, because the default script recovers area up to the 850 ps
target of its own delay model, which has no wires. The delay-oriented script
took 184 ps off the worst register-to-register path at a cost of 39% more
cells. The first run also repaired slew without a margin, which left
six inputs up to 0.35 ps over the 70 ps limit.

Choice of max* circuit
----------------------

Two forms of the max* were synthesized alone before the trial, with the
default ABC script and no placement, each input launched through the
clock-to-output arc of a flop. Both compute the two differences in
parallel and select last. The first formed max + 0 to max + 3 for each input
and chose one by the correction. The second adds the correction of each side
to that side (a 2-bit addend), which forms both corrected candidates beside
the compare.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - form
     - cells
     - arrival on SS_aged
   * - select among max + 0 to max + 3
     - 291
     - 610 ps
   * - corrected candidates, final select
     - 162
     - 580 ps

The second form is in ``scone_maxstar``.

Meaning for the lane
--------------------

One max* fits one cycle with margin, so each of the five max* stages of the
lane stays a single level and the latency stays at 11 cycles. The margin left
after placement must still cover the clock tree skew and the routed wires,
which the trial does not include. A full lane (``scone_lane``, both memories
as black boxes) synthesizes to 21,025 cells and 2,024 flops with four classes
and 17,515 cells with three, so two lanes take about 42,000 cells, well above
the 28,000 cells planned for the two lanes. The max*
levels hold most of these cells (about 210 each, buffers included, with the
delay-oriented script).

The flow's synthesis script was later changed to ABC's own script for the
whole block (see the record of the ``NUM_CLASSES`` trial), so the trial now
gives the first row of the table above.

Not checked
-----------

The trial has no clock tree, no routing and no hold analysis. It was run
with four classes only.
