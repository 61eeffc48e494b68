# CLOCKS

create_clock -name clk -period 888.9 [get_ports clk]

create_clock -name scan_clk0 -period 10000 -waveform {0 5000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {2500 7500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {5000 10000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {7500 12500} [get_ports scan_clk3]

set_clock_uncertainty -setup 200 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE PINS

# Shift puts the group muxes on the scan clocks, the flops on their chains and every clock gate open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]
