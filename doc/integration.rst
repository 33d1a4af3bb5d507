SCONE-SDM integration
=====================

SCONE-SDM (``scone_sdm``) is the soft-decision LLR demapper of one NAND
channel. It takes the read planes of each wordline segment from the channel
read buffer on a 64-bit stream at 600 MHz and delivers four 5-bit LLRs per
cell, two cells per 1.0 GHz cycle, to the LDPC decoder. It is one flat hard
block on ASAP7 with eight SRAM macros, and the channel top places four
instances of it, one per NAND channel. The ports and their protocol are
specified in the SCONE-SDM interface, and the construction of the block in the
SCONE-SDM specification.

Every measured figure in this guide names the run that made it. The figures
of run full-8 are in the run record First full pass, section Run full-8. Run
base-9 repeats the flow of full-8 on commit ``636a8f5`` from an empty build
folder (the run record Closure trials, section Run base-9).

The views that you receive are those of run rel-6, one uninterrupted
``SIGNOFF_ARGS=--record make signoff THREADS=12 RUN=rel-6`` from a clean
checkout of commit ``1436131`` with an empty build folder and home. The
sign-off command gave ``SIGNOFF PASS`` for it with 28 checks passed and six
not applicable (lock, antenna, rebuilt, levels, faults and record). In rel-6
setup is +14.2 ps at SS_aged and hold +4.3 ps at FF, no data pin is over the
70 ps slew limit, and port skew, routing, DRC, LVS and IR drop pass. The
project's own clock slew check found no clock pin over 45 ps at any of the
four corners (worst 44.5 ps at SS_aged). Two of the project's own checks
miss: 3.2 um of clock trunk wire in three shapes lies below M6 outside pin
access, and the ``core_clk`` skew is 101.2 ps at SS_aged against the plan's
aim of 80 ps. The figures below come from rel-6 unless a row names another
run.

The RTL of rel-6 differs from that of release 1.0 (run rel-1, commit
``f785303``) in one change (commit ``81c2463``): the record of a completed
metric packet waiting for its copy has no reset, so it survives both resets
together. No port, timing arc or view format changed.

The present RTL (commit ``0553c36``) clears that record at power-on again.
Both resets together then lose a metric packet not yet copied in full, and
two resets act each alone when the later is asserted at least twelve
``core_clk`` periods plus six ``buf_clk`` periods after the earlier is
released (the Resets table below). No port or timing arc changed. Its
layout, run rel-8, has not signed off. The sign-off command failed it only
on two pending rows of an earlier run that no longer covered a failure, and
3.2 um of clock trunk wire below M6 grew to 16.4 um. In rel-8 the
``core_clk`` skew is 76.9 ps at SS_aged and the port register skew 8.9 ps.
No views of the present RTL are handed off until a layout of it signs off.
The views and figures in this guide are rel-6's, and a top built on them
carries the older reset behaviour.

Hand-off views
--------------

The views are built from the final layout database into ``build/views`` and
then checked::

    make final THREADS=8
    make views RUN=<run>
    make check-views

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - file
     - view
     - how it is made
   * - ``scone_sdm.gds``
     - layout
     - the final GDS, streamed by KLayout from the final DEF with the kit's
       cell layouts. The eight SRAM cells are empty, because the kit has no
       layout for its fake SRAMs.
   * - ``scone_sdm.lef``
     - abstract
     - written by OpenROAD from the final database. M1 to M7 are obstructed
       over the whole outline, and the M8 and M9 supply straps are ``VDD``
       and ``VSS`` pin shapes, open to the level above.
   * - ``scone_sdm.v``
     - final netlist
     - written after fill, without the tap and filler cells, which have no
       timing view.
   * - ``scone_sdm.spef``
     - parasitics
     - extracted from the final database with the kit's RC rules. ASAP7 has
       one set of rules, so the one file serves every corner.
   * - ``scone_sdm_SS_aged.lib``, ``scone_sdm_SS.lib``,
       ``scone_sdm_TT.lib``, ``scone_sdm_FF.lib``
     - timing models, functional mode
     - written by ``write_timing_model`` one corner per OpenROAD session,
       with the functional SDC read without its port driving cell, and then
       corrected to the derated timing of the flat block at every clocked
       port (see `Timing models`_).
   * - ``scone_sdm_func.sdc``, ``scone_sdm_shift.sdc``
     - constraints
     - each mode's SDC, read on the final database with its SPEF and the
       four corners and written back by OpenSTA. Each file stands alone, the
       port budgets are plain numbers, and each port delay names its
       reference pin.
   * - ``setup_tech.py``
     - technology set-up
     - the project's own set-up script, which derives the SS_aged Liberty
       from the kit.
   * - ``manifest.csv``
     - list of views
     - written last, with one line per view.

The abstract, each model and each SDC are written in an OpenROAD session of
their own, with a log in ``build/pnr/logs``. The manifest gives every view's
file, view, corner, mode, run, commit, tree state and SHA-256. The run is the
name passed in ``RUN``, which ``make signoff`` passes too, and
``commit-`` with the short commit hash without it. The tree state is
``clean`` when every tracked file matches the commit and ``modified``
otherwise, so views marked ``modified`` cannot be rebuilt from their commit.

Timing models
~~~~~~~~~~~~~

The models describe the functional mode, with ``scan_en`` and ``test_mode``
at 0. They carry no shift-mode timing, and the scan ports have no timed path
in them (see `Scan`_).

Each model is written in a session with only its own corner loaded, because
with several corners loaded the fast model takes the slow clock-to-output
delays. The driving cell of the functional SDC is left out while the models
are written, because ``write_timing_model`` counts it into every arc and your
top adds its own drivers.

``write_timing_model`` sets the SDC's derates aside and keeps one
clock-to-output delay per arc, the longest. Left as written, the models of
run views-0 had check arcs up to 43.5 ps optimistic (``llr_ready`` setup at
SS_aged) and a shortest clock-to-output up to 101.8 ps too long
(``s_axis_tready`` at SS_aged). The views script therefore times every
clocked port on the derated flat block after the model is written and
corrects the model. Each setup and hold arc takes the derated figure, and
each clock-to-output table is shifted to the delay without derate at the
port's load. Time the top with the block's derate of 5% early and late on cells
and nets, which then scales the clock-to-output arcs as it scales the flat
block. An arc holds one clock-to-output delay, so each model carries one
side of it.

.. list-table::
   :header-rows: 1
   :widths: 12 36 16 18 18

   * - corner
     - Liberty of the cells
     - supply, temperature
     - clock to output in the model
     - use the model for
   * - SS_aged
     - the kit's SS views with every ``cell_rise``, ``cell_fall``,
       ``rise_transition`` and ``fall_transition`` table scaled by 1.06
     - 0.63 V, 100 °C
     - longest
     - setup
   * - SS
     - the kit's SS views
     - 0.63 V, 100 °C
     - shortest
     - hold
   * - TT
     - the kit's TT views
     - 0.7 V, 25 °C
     - shortest
     - hold
   * - FF
     - the kit's FF views
     - 0.77 V, 0 °C
     - shortest
     - hold

Do not time setup with the SS, TT or FF model, nor hold with the SS_aged
model. The side that a model does not carry differs from the flat block by
up to 175.0 ps (the longest ``llr_valid`` delay of the SS model, 664.4 ps
against 839.4 ps on the flat block, run rel-6).

The SRAM timing in every model rests on the kit's typical-only views of
``fakeram_256x64`` and ``fakeram7_64x256`` (0.7 V, 25 °C, 218 ps from clock to
read data), which the block's constraints derate by 10% in place of the 5%
used on cells. The SRAM arcs are therefore an estimate at every corner.

The models of run rel-6 carry the port figures below. Each is the worst port
of its group, in ps from the edge at the block's clock pin, so the block's
insertion delay is part of it.

.. list-table:: Port figures of the models, run rel-6
   :header-rows: 1

   * - corner
     - stream inputs, setup / hold
     - ``llr_ready``, setup / hold
     - ``s_axis_tready``, clock to output
     - LLR outputs, clock to output
     - ``err_packet``, clock to output
   * - SS_aged
     - 229.8 / 158.4
     - 86.3 / 306.6
     - 520.0 (longest)
     - 896.5 (longest)
     - 696.4 (longest)
   * - SS
     - 219.6 / 147.9
     - 80.9 / 287.3
     - 356.1 (shortest)
     - 487.1 (shortest)
     - 570.3 (shortest)
   * - TT
     - 145.0 / 110.3
     - 31.0 / 222.4
     - 256.4 (shortest)
     - 359.7 (shortest)
     - 423.4 (shortest)
   * - FF
     - 102.3 / 93.0
     - 6.8 / 186.7
     - 200.1 (shortest)
     - 286.5 (shortest)
     - 338.7 (shortest)

The reset ports carry setup arcs that ``write_timing_model`` derived from
their 1,000 ps bound without clock latency. These arcs are not corrected, so
bound the resets at the top yourself.

Run ``setup_tech.py`` at the top to derive the same SS_aged Liberty for the
top's own cells, so that both levels are timed on one aged library. It reads
the kit from ``$FLOW_HOME/platforms/asap7`` (or ``--kit``) and writes the aged
views, the view lists for each corner and a manifest of its own under
``--out``::

    python3 setup_tech.py --out build/tech

View checks
~~~~~~~~~~~

``make check-views`` checks the abstract, the constraints and the models in
that order, and ends with a line ``N passed, N failed``. The checks and their
results are recorded in the run record Hand-off views check.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - check
     - comparison and limit
     - run rel-6
   * - abstract
     - The abstract is read back in OpenROAD with the final database. Its
       size must equal the die, every pin's direction, use, layer and shapes
       must equal the database (the supply pins also the M8 straps of their
       nets), and the obstructions must cover the whole die on M1 to M7 and
       on no other layer.
     - PASS, 135 pins, ``VDD`` and ``VSS`` with 7 straps each on M8 and 11
       on M9
   * - constraints
     - Each mode's SDC is read in a fresh OpenSTA session with the hand-off
       netlist, the kit's Liberty of one corner and the SRAM Liberty, at
       each of the four corners. It fails on any warning or error while the
       SDC is read, on an unclocked register, a generated clock or a loop,
       and on any command that the session writes back differently.
     - PASS in both modes at every corner (419 commands in func and 421 in
       shift)
   * - models
     - Every clocked port is timed on the flat block (netlist, SPEF and the
       func SDC without its driving cell) and on the model under a wrapper
       with one instance, both with zero port delays and no clock
       uncertainty. It fails when a figure that the model carries differs
       by more than 5 ps, or when a port is timed on one side only.
     - PASS at every corner, largest difference 0.0 ps

The correction writes the figures that the model check measures, so a pass
shows that the models give them back through Liberty and the derates. The
checks do not time a top with four instances, do not place or route with the
abstract, and do not compare the GDS with the abstract. The clock tree arcs,
output slew tables, pin capacitances and reset arcs of the models are not
compared. ``make check-views`` runs as the ``views_check`` step of ``make
signoff``.

Pins
----

The outline was fixed at the RTL freeze and is that of run full-8.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 226.53 x 151.74 um
   * - core
     - 224.37 x 149.58 um
   * - margin between die and core
     - 1.08 um on every side

All signal pins are on the die edge. Positions below are in the block's own
coordinates (R0, origin at the lower-left corner).

.. list-table::
   :header-rows: 1
   :widths: 10 46 8 8 28

   * - edge
     - pins
     - count
     - layer
     - span along the edge
   * - west
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``, ``buf_clk``, ``buf_rst_n``
     - 69
     - M4
     - whole edge
   * - north
     - ``core_clk``, ``core_rst_n``, ``err_packet``
     - 3
     - M5
     - x from 101.94 to 124.59 um (45% to 55% of the width)
   * - east
     - ``llr_data[39:0]``, ``llr_valid``, ``llr_last``, ``llr_ready``
     - 43
     - M4
     - y from 45.52 to 106.22 um (30% to 70% of the height)
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - M5
     - whole edge

The pin script names the edges by the pin placer's regions (left, top, right
and bottom), which are west, north, east and south on a die whose origin is
its lower-left corner. It gives the placer M4 as the horizontal pin layer and
M5 as the vertical one. The placer puts horizontal-layer pins on the left and
right edges, so the west and east pins are on M4 and the north and south pins
on M5. The Pins table of the SCONE-SDM specification, section Floorplan, gives
the same sides and layers, and the floorplan check found all 133 signal pins
on their edges on the placement of run rel-6. The script fixes only the
span of each group and keeps pins at least two tracks apart, so take the exact
positions from the LEF abstract. The supply pins are described under `Power`_.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - period
     - entry
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 1.0 GHz
     - 1,000 ps
     - north edge, middle 10%, M5
     - 30 ps
     - 8 ps
   * - ``buf_clk``
     - 600 MHz
     - 1,666.7 ps
     - west edge, M4
     - 50 ps
     - 8 ps

Either clock may run below the frequency in the table. The rates and the
costs of a table update given in the SCONE-SDM interface, and the twelve-edge
bound under `Resets`_, hold at these frequencies.

In shift mode both clocks run at 100 MHz. The two clocks are asynchronous,
and only the input FIFO and the reset synchronizers cross between them inside
the block, so you balance each clock on its own. Balance ``core_clk`` of each
instance against the LDPC decoder registers on its LLR port, and ``buf_clk``
against the read-buffer registers on its stream port. The port budgets count
from a register at the block's mean register latency (see `Port budgets`_),
so treat the clock pin of each instance as a sink whose own insertion delay is
that mean, not the latency of its earliest register, its SRAMs or its clock
gates. Deliver each clock to its pin with a transition of 45 ps or less, which
is the block's limit on clock nets.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Inside the block the trunk of each tree runs on M6 and M7. The tree
balances the leaves behind each clock gate, and then the clock gates against
each other, as described in the SCONE-SDM specification, section Clock tree.
Every clock gate, and every leaf buffer of ungated registers, heads a group,
and a chain of BUFx2 in front of the head brings the group's mean latency at
SS_aged up to a common target. The target is the latest group mean once the
latest 1% of registers are set aside. The SRAM clock pins are tapped from
ungated nets and brought to the mean register latency.

Run base-9 was built before this change, and the mean latencies of its clock
gates ranged from 302 to 417 ps at SS_aged. On base-9's placement the
balanced tree of trial cts-b5 brought the ``core_clk`` skew over registers and
SRAMs down from 122.1 to 58.3 ps at SS_aged and from 73.1 to 40.9 ps at FF,
measured after the clock tree stage on placement estimates (the run record
Closure trials, section Clock tree trials). Because every group is brought up
to the latest one, the mean register latency of the closing run is expected
to be later than that of base-9, so plan the top's tree with the closing run's figures.

``scripts/clock_report.tcl`` reports the insertion delay and skew of both
clocks at SS_aged and FF, with the registers, the SRAM clock pins and the
clock gates apart, and the registers and SRAM clock pins together. It runs as
the ``clock_report`` step of the sign-off script and writes its figures to
``<database>_clock_report.csv`` beside the database
(``build/pnr/final_clock_report.csv`` for the final layout). It reads the
SPEF beside the database and estimates the wires from the placement when
there is none. Each clock pin's arrival is taken at its active edge, midway
between the early and the late latency, so the derates do not widen the
skew. Its aim is a ``core_clk`` skew of at most 80 ps at SS_aged over the
registers and SRAM clock pins together. To report another database, name it
in ``CLOCK_REPORT_DB``::

    CLOCK_REPORT_DB=build/pnr/4_cts.odb openroad -no_init -exit scripts/clock_report.tcl

The figures below are from the final database of rel-6 with the extracted
parasitics (``build/pnr/final_clock_report.csv``). rel-6 misses the aim at
101.2 ps: its earliest register is ``u_decode.g_prior_shadow[5].word_q[17]``
(409.4 ps) and its latest ``u_lane1.s7_state_metric[102]`` (510.6 ps). In
rel-6's final netlist the latest register hangs on two nested clock slew
splits below the lane 1 stage 7 gate, the outer one made by the clock tree
stage and the inner one by the ECO, and the earliest has no split between it
and its gate. The seven latest register clock pins of rel-6 (496.4 to
510.6 ps) all hang on such nested splits, below the lane 1 stage 7 gate and
the lane 0 state stage 8 gate, and without them the skew would be 79.0 ps.
In run rel-3, seven pins behind such nested splits held the skew over 80 ps
(the run record Clock slew at SS_aged and runs rel-3 to rel-8, section Run
rel-3). Earlier runs had 101.5 ps (base-9, before the balanced tree) and
86.1 ps (full-9-eco).

.. list-table:: Clock arrival at the block's clock pins, final layout, run rel-6
   :header-rows: 1
   :widths: 12 10 30 26 12

   * - clock
     - corner
     - clock pins
     - min / mean / max (ps)
     - skew (ps)
   * - ``core_clk``
     - SS_aged
     - 11,028 registers
     - 409.4 / 450.0 / 510.6
     - 101.2
   * - ``core_clk``
     - SS_aged
     - 8 SRAM clock pins
     - 434.7 / 453.0 / 473.1
     - 38.4
   * - ``core_clk``
     - SS_aged
     - 11,036 registers and SRAM clock pins
     - 409.4 / 450.0 / 510.6
     - 101.2
   * - ``core_clk``
     - SS_aged
     - 105 clock gates
     - 299.0 / 346.2 / 376.2
     - 77.2
   * - ``core_clk``
     - FF
     - 11,028 registers
     - 224.8 / 243.4 / 278.9
     - 54.1
   * - ``core_clk``
     - FF
     - 8 SRAM clock pins
     - 224.2 / 246.2 / 261.4
     - 37.2
   * - ``core_clk``
     - FF
     - 11,036 registers and SRAM clock pins
     - 224.2 / 243.4 / 278.9
     - 54.7
   * - ``core_clk``
     - FF
     - 105 clock gates
     - 161.9 / 190.0 / 204.8
     - 42.9
   * - ``buf_clk``
     - SS_aged
     - 1,071 registers
     - 202.9 / 209.5 / 215.0
     - 12.1
   * - ``buf_clk``
     - SS_aged
     - 16 clock gates
     - 109.7 / 111.2 / 112.6
     - 2.9
   * - ``buf_clk``
     - FF
     - 1,071 registers
     - 106.5 / 110.1 / 116.3
     - 9.7
   * - ``buf_clk``
     - FF
     - 16 clock gates
     - 59.2 / 60.0 / 61.2
     - 1.9

The sign-off also compares the port registers of each clock with their mean.
It was open until run full-9-eco, and passes since.

.. list-table:: Port register farthest from the port registers' mean, final layout
   :header-rows: 1
   :widths: 20 50 30

   * - run
     - ``core_clk`` at SS_aged (limit 50 ps)
     - ``core_clk`` at SS
   * - full-8
     - ``err_packet``, 53.2 ps late
     - 50.1 ps late
   * - base-9
     - ``err_packet``, 54.9 ps late
     -
   * - full-9-eco
     - passes (no port register more than 50 ps from the mean)
     - passes
   * - rel-6
     - passes: the farthest of the 62 port registers,
       ``u_output.read_pointer_q[1]``, lies 10.6 ps before the mean
     - passes: 10.1 ps

The timing models count the block's clock tree into their arcs, so a top
timed with them sees the insertion delay of the layout that they were written
from. Use the tables to plan the top's tree, and the models to check it.

Hold margin
~~~~~~~~~~~

The block meets hold on its own extracted wires at every corner, after the
8 ps of hold uncertainty in its SDC. The figures below are the sign-off
command's worst hold slack of run rel-6 over every endpoint of the block,
and they are the same in the func and shift modes.

.. list-table:: Worst hold slack inside the block, run rel-6
   :header-rows: 1

   * - corner
     - hold slack (ps)
     - path
   * - FF
     - +4.3
     - ``u_lane1.s5_score_q[398]`` to
       ``u_lane1.u_class.g_three.class_pass[131]/D``
   * - TT
     - +7.7
     - ``u_transpose.g_load[7].east_q[34]`` to
       ``u_transpose.g_load[5].east_q[57]/SI``
   * - SS
     - +12.5
     - ``u_transpose.g_load[7].east_q[2]`` to
       ``u_transpose.g_shift[15].plane_q[2]/D``
   * - SS_aged
     - +13.7
     - the same path

The capture clock of the path at FF passes a clock slew split that the ECO
inserted below the lane 1 stage 6 gate.

Flat timing at a top can read hold inside a block a few ps worse than the
block alone: with both netlists and every SPEF loaded, an ASAP7 top of
160,000 cells read 4 to 6 ps less hold inside its block, according to the
sign-off command's notes on closing (section asap7, at 20,000 cells and
more). This was not measured on ``scone_sdm``. The +4.3 ps at FF lies inside
that range, just above its lower end. By the sign-off's hold slack per
endpoint in rel-6, a loss of 4 ps at FF would take no endpoint of the block
below zero, and a loss of 6 ps nine endpoints. Time the channel top flat at FF with this
block's netlist and SPEF, and do not add hold uncertainty on the block's
internal paths beyond the 8 ps that its SDC already carries. A hold miss that
flat timing finds inside the block cannot be mended from the top, because it
moves launch and capture alike, and needs an ECO on the block's layout.

Port budgets
------------

The block closed to the budgets below in the functional mode. Every delay
counts from the clock edge at the register nearest the mean latency of the
block's registers, so the block's own insertion delay is not part of it. The
hand-off SDC names that register's clock pin as the reference pin
(``-reference_pin``) of each port delay. The register is chosen again on
every layout, so take it from the SDC of your views. An input delay is the
time after that edge by which the top must have settled the input at the pin.
An output delay is the time that the block leaves for the path from its pin
to the top's capturing register, setup included. The minimum delays are 0 ps,
so the top must not change an input before the block's clock edge, nor need
an output to hold beyond it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 17 17 14

   * - ports
     - clock
     - input delay, max / min
     - output delay, max / min
     - max as share of the period
   * - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``
     - ``buf_clk``
     - 667 / 0 ps
     -
     - 40%
   * - ``s_axis_tready``
     - ``buf_clk``
     -
     - 667 / 0 ps
     - 40%
   * - ``llr_ready``
     - ``core_clk``
     - 350 / 0 ps
     -
     - 35%
   * - ``llr_data[39:0]``, ``llr_valid``, ``llr_last``
     - ``core_clk``
     -
     - 300 / 0 ps
     - 30%
   * - ``err_packet``
     - ``core_clk``
     -
     - 500 / 0 ps
     - 50%
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``buf_clk``
     - 833.35 / 0 ps
     - 833.35 / 0 ps
     - 50%
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``core_clk``
     - 500 / 0 ps
     - 500 / 0 ps
     - 50%

.. list-table:: Reference pins of the hand-off SDC, run rel-6
   :header-rows: 1

   * - mode
     - ``core_clk`` ports
     - ``buf_clk`` ports
   * - func
     - ``u_output.body[553]$_DFF_P_/CLK``
     - ``u_ingest.fifo_mem_q[495]$_DFF_P_/CLK``
   * - shift
     - ``u_packet.accepted_count_q[0]$_SDFFE_PP0P_/CLK``
     - ``u_ingest.full_match[0]$_DFF_P_/CLK``

The scan ports are gated off in the functional mode, so their budgets there
only keep them constrained. ``scan_en`` and ``test_mode`` are held at 0 by
case analysis. On the final netlists of base-9 and of rel-6 none of the 18
scan and test ports had a timed path in the functional mode at any of the
four corners (rel-6: the ``port_timing_func_*`` steps of ``make signoff``;
base-9: the run record Own checks on bad inputs, section Scan and test
ports in functional mode). The reset pins carry no budget against a clock. The block
bounds the path from each reset pin to its synchronizers to 1,000 ps, without
clock latency, and has no hold check on it.

Every input was driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded
with 5 fF. Drive each input with that cell or a stronger one, and keep each
output's load at 5 fF or less. Where the top differs, the models time the
difference, because they take your driver and load. The block was closed with
a 5% derate, early and late, on cells and nets (10% on the SRAMs), and with
a slew limit of 70 ps on data nets.

Resets
------

``core_rst_n`` and ``buf_rst_n`` are active low and independent. Each is
asserted asynchronously and released synchronously inside the block, so you
can drive them from the top's reset controller without synchronizing them to
either clock. Either may be asserted at any time, alone or with the other,
and released in either order.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - rule
     - value
   * - power-on
     - assert both resets together, with both clocks running, for at least
       the minimum length below, because the input FIFO pointers are cleared
       only while both are asserted
   * - minimum length of each reset
     - the longer of six ``buf_clk`` and ten ``core_clk`` periods, 10 ns
       at the rated frequencies
   * - ``s_axis_tready`` after a release
     - high within twelve ``buf_clk`` edges, counted from the later release
       where the two resets overlap or follow each other closely
   * - ``llr_valid`` after a release
     - low until a segment has been received
   * - tables after power-on
     - undefined, so load the region, prior and metric tables and the
       control word before the first segment
   * - tables after a later reset
     - kept, except updates still in the input FIFO at the reset, and a
       metric packet not yet copied in full when both resets act together
   * - two resets acting each alone
     - the later asserted at least twelve ``core_clk`` periods plus six
       ``buf_clk`` periods (22 ns) after the earlier is released; within
       three ``core_clk`` periods, or overlapping, they act together as a
       power-on

A shorter pulse on a running block is still acted upon in full. What each
reset does to the streams, the FIFOs and the tables is listed in the SCONE-SDM
interface, section Resets, and the synchronizer scheme is described in the
SCONE-SDM specification, section Resets.

Scan
----

The block has eight scan chains of ``SDFHx1`` flip-flops. Every flip-flop
except the reset synchronizers is on a chain. Chain 0 holds the ``buf_clk``
flip-flops and chains 1 to 7 the ``core_clk`` flip-flops, balanced within
5%. The chains are stitched by location after global placement and put in
order leaf by leaf once the clock tree is built. The flip-flops of one leaf
buffer are then visited together, and the leaves in serpentine order of their
centres, so only the steps between leaves can need hold buffers. The ordering
keeps each chain's members, length and parity, and a synchronizer's second
stage stays right behind its first. The scan flip-flop has only an inverting
output, so a chain of odd length inverts.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - length
     - parity
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``buf_clk``
     - 1,059
     - inverts
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``core_clk``
     - 1,574
     - keeps
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``core_clk``
     - 1,572
     - keeps
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``core_clk``
     - 1,573
     - inverts
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``core_clk``
     - 1,574
     - keeps
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``core_clk``
     - 1,573
     - inverts
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``core_clk``
     - 1,573
     - inverts
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``core_clk``
     - 1,574
     - keeps

The lengths are from the chain report of run rel-6
(``build/pnr/scan_chains.txt``), and the scan shift simulation of rel-6
passed through all eight chains of its final netlist (3,276 cycles).
Stitching by location can move a flip-flop or two between the ``core_clk``
chains from one layout to the next, and the order within each chain follows
the clock tree. Take the lengths for pattern generation from the chain
report of the run that made your views, and the order of the flip-flops from
its netlist. In trial cts-b5 the scan shift simulation passed through all
eight chains after they were put in order (3,000 cycles), and with the
balanced tree and the 3 ps hold margin the hold buffers inserted after the
clock tree fell from base-9's 10,475 to 2,070 (the run record Closure
trials).

To shift, stop both clocks, hold ``core_rst_n`` and ``buf_rst_n`` high, set
``test_mode`` and ``scan_en`` to 1, and then run both clocks at 100 MHz.
Change ``test_mode`` and ``scan_en`` only while both clocks are stopped,
because neither mode times them against a clock. While ``test_mode`` is 1 the
reset pins drive the internal resets directly, past their synchronizers.
``scan_in`` and ``scan_out`` pass through AND gates with ``test_mode``, so
``scan_out`` is 0 in the functional mode.

In the shift mode every data port has a budget of 4,000 ps (40% of the
10,000 ps period) in and out, with a minimum of 0 ps. ``s_axis_*``,
``scan_in[0]`` and ``scan_out[0]`` count against ``buf_clk``, and the LLR
port, ``err_packet`` and the other scan ports against ``core_clk``.

Only the shift is timed. A capture cycle, with ``test_mode`` at 1 and
``scan_en`` at 0, is covered by neither mode's constraints, so you must time
it at the top if your test uses it.

Time the shift at the top flat, from the netlist and SPEF, because the models
carry no shift-mode timing. The hand-off shift SDC holds ``scan_en`` at 1 by
case analysis, and OpenSTA then passes no clock edge through the clock gates,
whose test enable is ``scan_en``. Read as it is, the SDC leaves the
flip-flops behind the clock gates unclocked, and the check of run rel-6 found
20,478 unconstrained endpoints in the shift mode. To time the chains, remove
the case analysis from ``scan_en`` and set 1 on the ``SE`` pins of the scan
flip-flops instead, as the block's own flat timing does. With ``scan_en``
left free, OpenSTA passes the clock through every gate.

.. list-table:: Flat shift timing with the clock gates open, final netlist and SPEF
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
     - run
   * - SS_aged
     - +665.4
     - +24.3
     - base-9
   * - FF
     - +839.2
     - +8.1
     - base-9
   * - SS_aged
     - +683.5
     - +13.7
     - rel-6
   * - FF
     - +846.5
     - +4.3
     - rel-6

The shift figures recorded for run full-8 (setup +794.7 ps and hold +38.1 ps
at SS_aged, +909.0 ps and +11.0 ps at FF) cover only the flip-flops outside
the clock gates, because that timing held ``scan_en`` at 1.

Power
-----

The supply pins are the block's M8 and M9 straps, which the abstract carries
as ``VDD`` and ``VSS`` pin shapes (7 straps of each net on M8 and 11 on M9 in
run rel-6). M8 and M9 carry nothing but the block's power, and the M5 to M7
straps and the M1 and M2 followpins below them are internal.

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - direction
     - width
     - pitch
     - role
   * - M9
     - ``VDD``, ``VSS``
     - vertical
     - 1.6 um, 0.8 um apart
     - 21.6 um for each pair
     - supply pins
   * - M8
     - ``VDD``, ``VSS``
     - horizontal
     - 1.6 um, 0.8 um apart
     - 21.6 um for each pair
     - supply pins

The positions of the straps are in the LEF abstract. Join every M9 strap to
the top's grid of the same net, because the block's drop was measured with
each of them fed. The M8 straps are pins as well, so a top grid on M8 can
join them too.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - figure
     - value
     - run
   * - power at the workload (``+test=workload`` on the final netlist with
       its parasitics, TT)
     - 84.35 mW, about 120 mA at 0.7 V; of it 54.9 mW in the SRAMs (the
       kit's estimate) and 8.7 mW in the clock network
     - rel-6
   * - static drop budget per rail
     - 2% of the supply (14 mV at 0.7 V)
     -
   * - block's static drop at the workload, fed at its M9 straps
     - ``VDD`` 9.26 mV (1.32%) at ``u_lb2.u_mem``, ``VSS`` 7.51 mV (1.07%)
       at ``u_lb0.u_mem``
     - rel-6
   * - left for the top's grid, from its supply to the block's M9 straps
     - ``VDD`` 4.74 mV, ``VSS`` 6.49 mV
     - rel-6

The block's check fed each net at its M9 straps, so the drop that it measured
runs from the straps to the cells. The drop of the top's grid, from its own
supply to those straps, adds to it, and the sum must stay within 2% per rail:
plan the top's grid for at most 4.74 mV on ``VDD`` and 6.49 mV on ``VSS`` at
each instance's straps. The SRAMs' power, and so most of the drop near them,
rests on the kit's estimate for its fake SRAMs.

Placement at the top
--------------------

You can place the block in R0, MX, MY or R180. Do not rotate it by 90 degrees,
because its west and east pins are on the horizontal M4, its north and south
pins on the vertical M5, and its M8 and M9 straps in the preferred direction
of their layers.

The pins sit on the centres of the block's M4 and M5 tracks, which the kit's
track script places 12 nm from the origin at a 48 nm pitch. Place each
instance so that they also sit on the top's tracks. With the same track
script at the top, the lower-left corner of the placed instance must then lie
at a multiple of 48 nm plus the offset below, which follows from the die size.
The block's own SRAMs failed detailed routing while their M4 pins lay off the
track centres (run full-4), and a block pin off its track can fail the top's
routing in the same way.

.. list-table::
   :header-rows: 1

   * - orientation
     - x offset
     - y offset
   * - R0
     - 0 nm
     - 0 nm
   * - MX
     - 0 nm
     - 12 nm
   * - MY
     - 6 nm
     - 0 nm
   * - R180
     - 6 nm
     - 12 nm

Keep the top's standard cells at least 1.08 um from the block's outline, and
leave a further 3.24 um free of cells along each edge. The block keeps the
same halo and band in front of the pin edges of its own SRAMs, whose M4 pins
need the room to step to a free track (run full-1). Every edge of the block
carries pins, so no edge may abut another instance. Between two instances,
leave at least both keep-outs (8.64 um) and whatever channel the top's own
routing needs. If your M9 mesh runs at the block's 21.6 um pitch, give
instances of the same orientation x positions that differ by a multiple of
21.6 um, so that one mesh lines up with the straps of all of them.

The block's signals use M1 to M7 (data on M2 to M5 and the clock trunks on M6
and M7). The top routes nothing over the block on these layers, which the
abstract blocks over the whole outline. On M8 and M9, where the block has only
its supply straps, the top can cross the block between the straps. Such wires
lie over the block's clock trunks and are not in the block's SPEF, so keep
them to what the channel needs.
