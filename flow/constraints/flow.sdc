# SCONE-SDM repair constraints

source [file join [file dirname [info script]] func.sdc]

# Free scan_en so that the flow times the registers behind the clock gates and repairs hold on the shift paths.
unset_case_analysis [get_ports scan_en]
# Free test_mode so that the chain ends at the scan ports are timed and repaired too.
unset_case_analysis [get_ports test_mode]

# Test ports
set test_ports [get_ports {scan_en test_mode}]
# The input delay counts from the clock's source and not from the mean arrival, because the bound below ignores clock latency.
set_input_delay 0 -clock core_clk $test_ports
# The test ports change only while the clocks are stopped, so they are bounded like the resets and not against a clock.
set_max_delay 1000 -ignore_clock_latency -from $test_ports
# A static test port has no hold relation to either clock.
set_false_path -hold -from $test_ports
# test_mode reaches the scan outputs only through their boundary gates, so no output budget applies to it.
set_false_path -from $test_ports -to [all_outputs]

# Reset bypass
# The raw resets reach the stream and LLR handshakes only through the test_mode bypass, which no sign-off mode times.
set_false_path -from $reset_ports -to [all_outputs]
