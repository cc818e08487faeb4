# CLOCKS
# The tester drives both clock pins at the scan rate.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -setup 100 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]
# The trees are built to this bound at SS, so clock pins stay under 60 ps at TT.
set_max_transition -clock_path 80 [get_clocks {clk_core clk_fabric}]

# TEST CONTROLS
# Shift runs the chains at the scan rate with the tester in control of the resets.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]

# CORE RESET
# The tester drives rst_core_n straight to the core's reset in the scan modes, on the core clock.
set_input_delay {*}$core -max 500 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
