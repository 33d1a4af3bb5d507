SCONE-SDM specification
=======================

SCONE-SDM is the soft-decision LLR demapper of one NAND channel. It receives
the read planes of 2,048-cell wordline segments from the channel read buffer,
turns each cell's twelve victim bits and four neighbour bits into four 5-bit
LLRs, and hands two cells per cycle to the LDPC decoder. The block is one flat
level, ``scone_sdm``, on ASAP7, closed at 1.0 GHz on aged setup views. What is
seen at its ports is specified in the SCONE-SDM interface (all sections); this
page explains how the block is built and why its sizes are what they are.

Rates and clocks
----------------

A 3,600 MT/s byte-wide channel delivers 28.8 Gbit/s. Each cell takes 16 plane
bits, so the channel carries 1.8 Gcell/s. At two cells per cycle the core needs
0.9 GHz, and 10% more covers read retries and packet headers, which gives the
1.0 GHz ``core_clk``. The read-buffer stream runs at 600 MHz with 64-bit words,
38.4 Gbit/s or 2.4 Gcell/s, so a 513-word segment packet arrives in 855 ns
while its 1,024 output beats take 1,024 ns. The stream is the faster side, and
the slack of 169 ns per segment carries the configuration packets.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - source
   * - ``core_clk``
     - 1,000 ps
     - 30 ps
     - 8 ps
     - north edge, middle
   * - ``buf_clk``
     - 1,666.7 ps
     - 50 ps
     - 8 ps
     - west edge
   * - both in ``shift``
     - 10,000 ps
     - as above
     - as above
     -

The clocks are asynchronous. The input FIFO, the reset synchronizers and their
acknowledgements are the only paths between them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - unit (instance)
     - clock
     - function
   * - reset (``u_reset``)
     - both
     - reset synchronizers, the cross-domain reset handshakes and the test
       bypass
   * - ingest (``u_ingest``)
     - both
     - 16-entry asynchronous FIFO of 65-bit words with Gray pointers, and the
       stream-side packet tracker
   * - packet decoder (``u_packet``)
     - ``core_clk``
     - header checks, buffer manager, job queue, shadow writes, the apply rule
       of the shadows and the metric record
   * - line buffers (``u_lb0`` to ``u_lb3``)
     - ``core_clk``
     - four 256 x 64 SRAMs, two per segment buffer
   * - transpose (``u_transpose``)
     - ``core_clk``
     - load and shift banks that turn plane words into cell pairs, the credit
       check, and the metric copy
   * - decode (``u_decode``)
     - ``core_clk``
     - Gray decode, region index, neighbour state, region and prior lookups,
       shadow and live tables, control word
   * - lanes (``u_lane0``, ``u_lane1``)
     - ``core_clk``
     - one cell each per cycle: metric read from two 64 x 256 SRAMs, prior
       add, max* over classes and over states, LLR
   * - output (``u_output``)
     - ``core_clk``
     - 16-entry FIFO with a registered head, credit counter, LLR port

Pipeline and latency
--------------------

Stage 0 is the transpose output register, where the latency requirement
starts. Each stage register is clock-gated by its incoming valid, and no stage
stalls.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - stage
     - work
     - state per lane
   * - 1
     - Gray decode, region index, neighbour state
     - 8 + 4 bits
   * - 2
     - region and prior lookup, scale shift taken from the live control word
     - 6 + 32 + 2 bits
   * - 3
     - the region is the SRAM address, latched by the macro
     - in the macro
   * - 4
     - read data captured next to the SRAM pins, priors delayed to match
     - 512 + 32 bits
   * - 5
     - prior added to each score
     - 64 x 9 bits
   * - 6, 7
     - max* over classes, two levels
     - 32 x 10, 16 x 10 bits
   * - 8, 9, 10
     - max* over the eight states on each side of each page bit
     - 32, 16, 8 x 10 bits
   * - 11
     - difference, scale, saturation, written into the output FIFO, whose
       head register drives the port
     - 4 x 5 bits

A cell therefore reaches the port 11 cycles after stage 0 against the limit of
12. The five max* stages use one circuit, so it is built for one cycle on the
aged slow corner: both differences are formed in parallel, the correction
comes from the low four bits of the difference and a flag for a difference of
16 or more, each input plus its correction is formed beside the compare, and
the final select comes last. The results of the lone trial of one max* level
are in the run record of that trial.

The transpose issues a pair only when the output FIFO has room for it and for
every pair in flight, which the credit counter in the output unit tracks.
``llr_ready`` drives only the FIFO head, its read pointer and the counter, and
the counter's output is a register, so the late ready of the decoder never
reaches a pipeline enable. Sixteen credits cover the 12 stages from stage 0 to
the FIFO and the return of a credit, so the port can deliver a beat every
cycle.

Table updates
-------------

The region table, the prior table and the control word each have a shadow.
A configuration packet is written into its shadow as it arrives, and the
decoder records with it the number of segments received before it. A counter
in the decoder counts the segments whose last pair has been looked up (left
stage 1). When that count reaches the recorded number the shadow is copied
into the live table at the next clock edge, which is at the latest the edge at
which the first pair of the following segment enters stage 1. The scale shift
is read at stage 2 together with the tables and travels with the pair to stage
11, so a change of shift never reaches an earlier segment. A second packet for
a table whose shadow is still waiting stays at the head of the input FIFO until
the copy. The copy depends only on segments that are already in the line
buffers, so it cannot wait for the stream.

The metric table has no shadow, because its memories are single-port, fixed
in size and read every cycle. A metric packet is instead staged in a free
segment buffer, which holds exactly its 512 words. When its last word has
arrived with ``s_axis_tlast`` it joins the job queue behind the segments before
it. At the head of the queue the transpose waits until stages 0 to 3 hold no
valid pair, then reads the buffer eight words from each half at a time into
its load bank and writes row ``r`` from the west half and row ``r + 32`` from
the east half into the A and B memories of both lanes. The copy takes 260
cycles. A record of the staged packet survives either reset alone, and an
interrupted copy starts again from its first row after the release. The
power-on level, which the core side raises while it sees both resets at once,
clears the record, so a metric packet not yet copied in full is lost when
both resets act together and the metric tables keep the rows that they held.
Every output is therefore defined after a power-on reset.

Resets
------

Each reset has a synchronizer in its own domain and one in the other domain.
The own-domain synchronizer asserts at once and releases after two edges. The
other domain sees the reset through a chain of three flip-flops, the first set
asynchronously by the reset pin and the other two plain, so the level there
rises and falls on its own clock edges. Each side's reset level is held by a
flip-flop that the own synchronizer's last stage sets at once and that clears
only after that synchronizer has released and the other side has
acknowledged, through three more flip-flops, that it has seen the reset. The
acknowledgement and the flush timer are cleared by one more two-stage
synchronizer of the reset pin in the acknowledging domain, so that an
acknowledgement left over from an earlier reset is never passed back. Each
pin reaches only the asynchronous pins of these synchronizer chains, whose
first stage feeds only the second. A pulse of any width on either pin
therefore puts both sides of the input FIFO through the whole sequence.

A core reset empties the FIFO by loading the read pointer from the
synchronized write pointer until the stream side has stopped, and the stream
side's packet tracker then discards the rest of the packet that was in
progress. A stream reset stops the write side at once, and the core side
empties the FIFO in the same way during the first three cycles after it sees
the reset, then acknowledges. The write pointer is cleared only when both
resets are seen together, as at power-on, so the Gray pointers never jump
while the other side is reading them.

Control registers take a synchronous reset from a copy of the reset level
retimed by one flip-flop. Datapath registers have no reset. The reset
synchronizers use ``DFFASRHQNx1``, and they are the only flip-flops outside the
scan chains.

Test and scan
-------------

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. Every clock gate takes ``scan_en`` as its test enable. The reset
levels are taken from the reset pins while ``test_mode`` is 1. ``scan_in`` and
``scan_out`` are ANDed with ``test_mode`` at the boundary, so no functional
path reaches a test port. The flow replaces every flip-flop but the reset
synchronizers with ``SDFHx1`` after the floorplan and stitches eight chains by
location after global placement: chain 0 holds the ``buf_clk`` flip-flops and
chains 1 to 7 the ``core_clk`` flip-flops, balanced within 5%. Once the clock
tree is built, each chain is put in order leaf by leaf: the flip-flops of one
leaf buffer are visited together, and the leaves in serpentine order of their
centres. A scan path between two flip-flops of one leaf has no skew, so only
the steps between leaves can need hold buffers.

The flow's own constraints leave ``scan_en`` and ``test_mode`` free, so that
the shift paths are timed and repaired for hold together with the functional
paths. The scan ports are given the shift mode's budget there (40% of the
10 ns shift period) as a setup relation of ten ``core_clk`` or six
``buf_clk`` cycles, with hold on the launching edge. The shift mode checks the
same paths at sign-off.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_lb0.u_mem``, ``u_lb2.u_mem``
     - ``fakeram_256x64``
     - segment buffer 0, planes 0 to 7 (west) and 8 to 15 (east)
   * - ``u_lb1.u_mem``, ``u_lb3.u_mem``
     - ``fakeram_256x64``
     - segment buffer 1, planes 0 to 7 (west) and 8 to 15 (east)
   * - ``u_lane0.u_metric_a.u_mem``, ``u_lane0.u_metric_b.u_mem``
     - ``fakeram7_64x256``
     - lane 0 metric table, states 0 to 7 and 8 to 15
   * - ``u_lane1.u_metric_a.u_mem``, ``u_lane1.u_metric_b.u_mem``
     - ``fakeram7_64x256``
     - lane 1 metric table, states 0 to 7 and 8 to 15

Plane word ``w`` of plane ``j`` is stored at address ``32 (j mod 8) + w``. Both
macros have one read-write port, a 218 ps clock-to-data on a typical-only view
(derated by 10% at sign-off) and every pin on one side edge on M4. The kit
ships no model of ``fakeram7_64x256`` and a model of ``fakeram_256x64`` that
ORs new data into the stored word, so every simulation uses the project's own
replace-on-write models in ``tb/models``.

Floorplan
---------

The die is a rectangle 1.5 times as wide as it is high, sized so that the
standard cells after scan substitution, the tap cells and the macros fill 52%
of the core. It was derived from the netlist of the RTL freeze and is now
fixed in the floorplan script. With ``NUM_CLASSES`` = 3 the synthesis gave
7,346 um2 of cells, 880 um2 of scan growth for 12,072 flip-flops, about 6,100
taps and 9,033 um2 of macros, which gives a core of 224.37 x 149.58 um inside
a 1.08 um margin, and a die of 226.53 x 151.74 um (runs classes-3-area and
full-1). The floorplan stage still measures the netlist and reports the
utilization that it gives in this outline.

Data moves from west to east::

        north: core_clk, core_rst_n, err_packet
   +--------------------------------------------------------------------+
   |        |     |     |         |[MA0 >]   lane 0      [< MB0]|       |
   | ingest | LB0 | LB2 | decode  |            LSE              | lane  |
 W | FIFO   |<pins|pins>| tables  |-----------------------------| tails | E
   | packet | LB1 | LB3 |transpose|            LSE              |output |
   |        |     |     |         |[MA1 >]   lane 1      [< MB1]| FIFO  |
   +--------------------------------------------------------------------+
        south: scan ports

The west 8% of the core is the ingest band. The line buffers stand in two
columns back to back beside it. The west column (``LB0``, ``LB1``, planes 0 to
7) keeps orientation R0, so its pins face the ingest band that writes it, and
the east column (``LB2``, ``LB3``, planes 8 to 15) is mirrored (MY), so its
pins face the transpose. Only 16 bits per cycle cross between the columns.
Each column is moved east a site at a time until an M3 track passes through
every one of its pins and no M5 track runs through one or along its edge
(three sites for the west column, to 19.224 um, and two for the east one, to
36.072 um, in this floorplan, which leaves 0.128 um between the columns'
backs). The detailed router found no path from the 24 nm pins of a column in
every routing box along its edge both while they lay between M3 tracks and
while an M5 track ran a few nanometres inside them, and with an M5 track on
the macro edge its connectivity check found a pin untouched by the via that
reached it there. The south line buffers are the mirror of the north ones
(``LB1`` MX, ``LB3`` R180), as lane 1 is of lane 0: unmirrored, pin
``wd_in[13]`` crosses y = 23.94 um, a boundary of the detailed router's
boxes (seven 0.57 um routing cells), and the router's connectivity check
counted that pin untouched. The macro stage stops if any line-buffer pin
crosses such a boundary.
The M4 tracks run 48 nm apart and the 24 nm pins 288 nm apart, so an M4
track either crosses each pin at its centre or runs along its edge. Flush
with the north core edge, the north line buffers had a track on each pin's
lower edge, and detailed routing stalled at 1,268 markers, 1,146 of them at
those pins, while the mirrored south row, whose pins the tracks cross at
their centres, was almost clean (run full-4). The north row is therefore
stepped down 12 nm (a quarter of the M4 pitch) at a time until an M4 track
crosses every pin at its centre and no pin crosses a router box boundary:
204 nm down, at y = 108.336 um, in this floorplan. The macro halo cuts the
rows around it, so the line buffers need not sit on the row grid; the macro
check keeps them on the site grid. Stepped a whole row at a time, the first
fitting position was 7.02 um down, and the placement around it gave
-381.6 ps setup after the clock tree (run full-5), so that was not kept.
The macro stage stops if any macro pin, line buffer or metric macro, is off
an M4 track centre.
Each lane's metric macros sit flush with the north (lane 0) or south (lane 1)
core edge, A from 40% of the core width and B ending 8% short of the east
edge, with their pin edges facing each other across the lane's logic. Lane 1
is the mirror of lane 0 (R180 and MX). The east strip holds the lane tails and
the output FIFO, and the LLR pins sit in the middle 40% of the east edge.
Every macro has a 1.08 um hard keep-out. Past the end-cap taps that close the
rows at each pin edge, a further 3.24 um band is kept free of cells, because
the pins' M4 exits meet the via stacks of the row ends there and need room to
step to a free track. The rows beyond the band leave room for the capture
flip-flops and the hold buffers of the inputs. In global routing M5 is
blocked in the keep-out beside each pin edge, so that the router does not run
nets along it. M2 and M3 are blocked in the part of the keep-out outside the
macro as well, because a net that climbed a pin edge on M3 left its M2 via
landings 13 nm from the macro's obstruction (run full-8). The M4 pins are
then reached along M4 from beyond the keep-out. The blockages are removed
before the final database is written.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``s_axis_*``, ``buf_clk``, ``buf_rst_n``
     - M4
   * - north
     - ``core_clk`` (middle 10%), ``core_rst_n``, ``err_packet``
     - M5
   * - east
     - ``llr_*`` (middle 40%)
     - M4
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - M5

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1, M2
     - followpins on every row
     - 0.018 um
     - 0.54 um
   * - M5
     - straps over the rows, and over the macros to tie their M4 pins
     - 0.12 um
     - 5.4 um (2.7 um over macros)
   * - M6
     - straps
     - 0.288 um
     - 10.8 um
   * - M7
     - straps
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - mesh, nothing but power; the M9 straps are the block's supply pins
     - 1.6 um
     - 21.6 um

Signals may use M2 to M7, with M1 left to the cells' own pins, and are routed
on M2 to M5 (see the clock tree below). The drop budget is 2% of the supply on
each rail. The block is expected to draw about 80 mW at its workload (32 mW of
it in the macros at the specification's 3 mW per line buffer and 5 mW per
metric macro), about 115 mA at 0.7 V, against 14 mV per rail. Each pair of M9
straps 21.6 um apart feeds a 21.6 um column of rows, so the M8 and M9 mesh
carries the current to within half a pitch of every cell, and the M5 to M7
straps at 5.4 to 10.8 um keep the local drop on the followpins small. This is
an estimate from the plan. The first whole sign-off run measures the drop at
the workload's power.

Clock tree
----------

``core_clk`` enters at the middle of the north edge and ``buf_clk`` on the
west edge. Each tree has its trunk, every net above the leaf buffers, on M6
and M7 only. The SRAM clock pins are balanced with the register tree, and the
slew limit is 45 ps on clock nets. The tree is built in the clock tree stage
of the flow, which follows placement, in seven steps:

#. The SRAM clock pins are detached, and the tree builder builds both trees
   from BUFx4, BUFx8 and BUFx12 with a BUFx16f root, balancing the levels
   behind the clock gates against the ungated branches.
#. Every clock net over 45 ps at SS_aged is repaired. A net driven from its
   port gets a BUFx8 at the pin, a buffer is sized up to at most BUFx16f and a
   clock gate to at most ICGx3, and a net whose driver is already at the
   largest size has its loads split between two new buffers along the longer
   side of their box, so that all its loads keep the same depth.
#. Each SRAM clock pin gets a BUFx12 head (the macro's clock pin loads
   25 fF) on the nearest ungated ``core_clk`` net that arrives at least 20 ps
   before the mean register latency.
#. The branches are balanced against each other, with the tap heads in
   place. A register whose clock pin shares a net with buffers or gates
   first gets a BUFx2 of its own, so that it heads a group that can be
   delayed. The slew that the taps added is repaired. The leaves behind each
   clock gate are then brought to the gate's latest leaf by chains of BUFx2
   in front of the early leaf buffers, because a split of step 2 puts its
   registers a stage behind the other leaves of their gate. The tree builder
   leaves the gates themselves up to 115 ps apart. Every clock gate, and
   every leaf buffer of ungated registers, heads a group, and a chain of
   BUFx2 in front of the head brings the group's mean latency at SS_aged up
   to a common target. The target is the latest group mean once the latest
   1% of registers are set aside, so that one gate whose registers lie far
   apart does not delay all the others.
#. Each SRAM head gets a chain of BUFx2, grown on the net that drives the
   chain at that moment, that brings its clock pin to the mean register
   latency.
#. The scan chains are put in order leaf by leaf (see Test and scan).
#. The SDC is read again, so the port budgets count from the mean arrival,
   and setup, slew and then hold are repaired.

Hold is repaired with a margin of 3 ps over the SDC's 8 ps of hold
uncertainty. The margin covers the gap between the flow's timing and the
sign-off's, which was 0.5 ps at FF in run full-8. The kit's HB delay cells
are allowed for hold repair only, where one cell stands in for two or three
BUFx2, and stay barred for every other repair because of their weak drive.

In global and detailed routing the signal nets use M2 to M5, and M6 and M7
are left to the clock nets. With signals allowed on M6 and M7 the router met
about 1,350 overflow at the first pass, mostly at the pin edges of the metric
SRAMs, and its overflow removal then moved 48 trunk nets down to M4 and M5.
With signals on M2 to M5 the first pass has no overflow.

The ECO after detailed routing repairs slew, capacitance, setup and hold on
the extracted wires, and routes the changed nets again, in up to three
full rounds and two rounds for clock slew and hold. Each round is a session of its own, timed on the wires extracted
after the round before it, and a round that finds nothing to repair ends the
stage. Its margins are set by how far the ECO's own route moves the figures
that the repair saw:

- Data slew: a round first sizes up the drivers of pins over 56 ps on the
  extracted wires, one drive strength within the cell's family (registers
  keep their size), and only then buffers. The first round buffers to 20%
  under the limit, because in run base-9 a repair to 10% under it left 21
  data pins over 70 ps at sign-off; later rounds buffer only what is over the
  limit itself, because in run full-9-eco a second round at 20% buffered 71
  nets timed without wire and cost the one setup path that then failed.
- Setup is repaired to a margin of 10 ps: in run full-9-eco the second round
  repaired to +1.7 ps and the routed result read -1.6 ps.
- Hold is repaired to a margin of 6 ps in the ECO, against 3 ps before it: in
  trial e1 each round repaired hold at FF to +3 ps and read -2.5 to -3.8 ps
  after its route.
- Clock slew: drivers are sized to 2 ps under the 45 ps limit. The first
  round may also split a leaf net whose driver is at the largest size; later
  rounds split only where a pin is over 45 ps itself, because in trial e1 a
  third round split three leaf nets for pins of 43 to 45 ps and left two
  scan inputs behind them 3.7 ps short of hold at FF. Clock pins over 45 ps
  count as violations, although the timer's own report holds clock pins to
  the 70 ps data limit.
- Rounds 4 and 5 run only while a violation is left, and repair only clock
  slew and hold, so that their routes move few wires. Round 4 splits each
  leaf net with a pin over 43.5 ps, and round 5 repairs hold on the
  extracted wires of the new leaves. In run slew-dev every full round's route
  pushed other leaves just over 45 ps (up to 46.2 ps at SS_aged after the
  third), and in trials eco4 and eco5 on its layout the two rounds left no
  clock pin over 45 ps, hold at +2.3 ps at FF and setup at +13.9 ps at
  SS_aged.

In run full-11 the three rounds took 18, 17 and 16 minutes at 12 threads,
most of it in the router's first pass, and ended at +21.4 ps of setup at
SS_aged and +4.8 ps of hold at FF in the flow's own timing (+5.2 ps at
sign-off).
