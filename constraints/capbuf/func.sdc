# CLOCKS
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_fabric -period 3333 [get_ports clk_fabric]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -setup 100 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]
# The trees are built to this bound at SS, so clock pins stay under 60 ps at TT.
set_max_transition -clock_path 80 [get_clocks {clk_core clk_fabric}]

# TEST CONTROLS
# Functional mode holds the scan controls at their inactive values.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]

# CORE RESET
# rst_core_n is asynchronous in functional mode. It sets the reset synchronizer and forces every rdreq_ready low
# without a clock, so it is bounded to one core period instead, and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# The bound to rdreq_ready is one core period from pin to pin. The timer takes the estimators' 450 ps output
# budget off a bound that ends at a clocked port, so that budget is added back.
set_max_delay 1561 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports rdreq*_ready]
