# SCONE-SDM clocks, limits and crossings

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name buf_clk -period $buf_period [get_ports buf_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks buf_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk buf_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Slew limits
set_max_transition 70 [current_design]
set_max_transition -clock_path 45 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Asynchronous resets
set reset_ports [get_ports {core_rst_n buf_rst_n}]
# Both resets assert asynchronously and release through the synchronizers, so only a delay bound applies.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from $reset_ports

# Ingest FIFO crossing
set to_core [expr {min($core_period, 1000.0)}]
set to_buf [expr {min($buf_period, 1000.0)}]
set write_pointer [get_cells {u_ingest.wr_gray_q*}]
set read_pointer [get_cells {u_ingest.rd_gray_q*}]
set fifo_words [get_cells {u_ingest.fifo_mem_q*}]
# The Gray write pointer is bounded to one core_clk period so that its bits arrive at the synchronizer within one sample.
set_max_delay $to_core -ignore_clock_latency -from $write_pointer -to [get_cells {u_ingest.wr_gray_sync1_q*}]
# The write pointer has no hold relation to core_clk.
set_false_path -hold -from $write_pointer -to [get_cells {u_ingest.wr_gray_sync1_q*}]
# The Gray read pointer is bounded to one buf_clk period, capped at the specification's longest bound.
set_max_delay $to_buf -ignore_clock_latency -from $read_pointer -to [get_cells {u_ingest.rd_gray_sync1_q*}]
# The read pointer has no hold relation to buf_clk.
set_false_path -hold -from $read_pointer -to [get_cells {u_ingest.rd_gray_sync1_q*}]
# A FIFO word is read only after the synchronized write pointer shows it, two core_clk edges after it was written.
set_max_delay $to_core -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
# A FIFO word is held for as long as its entry is full, so the read side has no hold relation to buf_clk.
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# Reset handshake crossing
set core_to_buf_sync [get_pins {u_reset.u_core_seen_first.g_stage[0].u_flop/D u_reset.u_flush_sync.g_stage[0].u_flop/D}]
set buf_to_core_sync [get_pins {u_reset.u_stream_seen_first.g_stage[0].u_flop/D u_reset.u_core_stop_sync.g_stage[0].u_flop/D}]
# The reset hold and flush levels enter synchronizers of the other domain and are bounded like the FIFO pointers.
set_max_delay $to_buf -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_buf_sync
# A level into a synchronizer has no hold relation to the receiving clock.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_buf_sync
# The stream hold and stop levels are bounded into core_clk in the same way.
set_max_delay $to_core -ignore_clock_latency -from [get_clocks buf_clk] -to $buf_to_core_sync
# A level into a synchronizer has no hold relation to the receiving clock.
set_false_path -hold -from [get_clocks buf_clk] -to $buf_to_core_sync
