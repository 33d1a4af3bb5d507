# Lone max* trial constraints

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Functional mode
set_case_analysis 0 [get_ports scan_en]

# Stage 5 scores
# The inputs are driven through the clock-to-output arc of a flop, so the
# first level sees the same launch as inside the lane.
set score_inputs [get_ports {score* score_pass* score_valid reset}]
set_input_delay 0 -clock core_clk $score_inputs
set_driving_cell -lib_cell DFFHQNx1_ASAP7_75t_R -from_pin CLK -pin QN $score_inputs

# Stage 7 outputs
set_output_delay 0 -clock core_clk [all_outputs]
set_load 5 [all_outputs]

# Slew limits of the aged views
set_max_transition 70 [current_design]
set_max_transition -clock_path 45 [get_clocks core_clk]
