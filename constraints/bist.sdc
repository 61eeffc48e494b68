# CLOCKS

create_clock -name clk -period 888.9 [get_ports clk]

# reg_clk is clk passed by the register-clock gate on alternate cycles, so it is defined on the gate's output.
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -hierarchical *u_reg_gate*/GCLK]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE PINS

# Memory BIST runs with the scan controls low and the macros handed to the BIST controller.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_mode]

# The chains are idle outside test mode, so their inputs are held low with the other test pins.
set_case_analysis 0 [get_ports scan_in*]
