First clock tree and global route
=================================

Run cts-1 took the placed and repaired database of run classes-3 (the
delay-only mapping, 72,511 instances) through the new clock tree stage
(``flow/openroad/cts.tcl``) and global route (``flow/openroad/grt.tcl``) at 4
threads. It has not yet been repeated on the current netlist (run
classes-3-area). Detailed route, fill and GDS (``route.tcl``, ``fill.tcl``,
``scripts/stream_gds.py``) are written and have not run, because the clock
layer check and setup both fail at global route.

The stage detaches the eight SRAM clock pins, builds the ``core_clk`` and
``buf_clk`` trees with the trunk layers set to M6 and M7, then hangs each SRAM
on its own buffer chain sized to the mean register latency. It reads the SDC
again with the tree built, repairs setup on SS_aged and hold on the fresh SS
and FF views, and legalizes.

.. list-table::
   :header-rows: 1

   * - figure
     - SS_aged
     - SS
     - FF
   * - setup WNS / TNS after the tree (ps)
     - -101.7 / -578.9
     - -36.6 / -61.4
     - +241.0 / 0
   * - hold WNS after the tree (ps)
     - +17.1
     - +16.1
     - +5.4
   * - setup WNS / TNS at global route (ps)
     - -87.3 / -1,664.4
     - -22.1 / -28.3
     - +223.1 / 0
   * - hold WNS at global route (ps)
     - +5.5
     - +5.4
     - -0.6

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``core_clk`` insertion at SS_aged
     - 295 to 464 ps, mean 385 ps
   * - ``core_clk`` skew at SS_aged
     - 168.5 ps
   * - ``buf_clk`` insertion and skew at SS_aged
     - 208 to 262 ps, 54 ps
   * - SRAM clock pins
     - 375 to 398 ps
   * - hold buffers
     - 8,554 (3.8% of the area)
   * - instances after the tree
     - 85,736, 0.8% SLVT
   * - global route overflow
     - 0 after FastRoute's overflow removal
   * - wire length, vias
     - 594,120 um, 616,105

The worst setup path at SS_aged belongs to the test-port bound: the repair
SDC gives the test ports an input delay from the mean clock arrival together
with ``set_max_delay -ignore_clock_latency``, which costs about 420 ps of the
1 ns bound once the tree is built. In the functional groups ``core_clk`` is
at -19.4 ps (from ``lb_write_data[23]``) and ``buf_clk`` at +265.8 ps.

What failed:

- Clock slew: 450 clock pins are over the 45 ps limit at global route, the
  worst the root buffer's input at 156 ps. A port buffer, larger buffers with
  smaller clusters and a BUFx4 root were tried and made skew worse (412 to
  483 ps), so they were reverted.
- Clock trunk layers: ``scripts/check_clock_layers.tcl`` fails, with 41 of 461
  trunk nets routed partly on M5 (910 um) and M4 (140 um) away from their
  pins. FastRoute's overflow removal moves them there. With no congestion
  iterations every trunk stays on M6 and M7, but 1,532 overflow remains, so
  the first overflow must be found and removed. The check was also seen to
  fail on a route with the clock layers opened to M2 to M7 (335 nets).
- Paths into clock-gate enables see about 300 ps of skew, because the gates'
  clock pins are early in the tree.

Not run: detailed route, DRC, fill, GDS, extraction and sign-off timing.
Loading SS and FF together gives STA-1111 warnings on some XOR, XNOR and
half-adder arcs whose tables differ between the two libraries, so the FF
figures on those cells are approximate.
