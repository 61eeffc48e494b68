# ENVIRONMENT

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so the macros carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival reg_clk]

# DMA STREAM

set_input_delay -max 450 {*}$core [get_ports -filter "direction == input" dma_*]
set_input_delay -min 0 {*}$core [get_ports -filter "direction == input" dma_*]
set_output_delay -max 400 {*}$core [get_ports dma_tready]
set_output_delay -min 0 {*}$core [get_ports dma_tready]

# SEARCH STREAM

set_input_delay -max 350 {*}$core [get_ports -filter "direction == input" srch_*]
set_input_delay -min 0 {*}$core [get_ports -filter "direction == input" srch_*]
set_output_delay -max 400 {*}$core [get_ports srch_tready]
set_output_delay -min 0 {*}$core [get_ports srch_tready]

# RESULT STREAM

set_input_delay -max 450 {*}$core [get_ports res_tready]
set_input_delay -min 0 {*}$core [get_ports res_tready]
set_output_delay -max 400 {*}$core [get_ports -filter "direction == output" res_*]
set_output_delay -min 0 {*}$core [get_ports -filter "direction == output" res_*]

# REGISTER PORT AND INTERRUPT

set_input_delay -max 800 {*}$registers [get_ports -filter "direction == input" csr_*]
set_input_delay -min 0 {*}$registers [get_ports -filter "direction == input" csr_*]
set_output_delay -max 800 {*}$registers [get_ports -filter "direction == output" csr_*]
set_output_delay -min 0 {*}$registers [get_ports -filter "direction == output" csr_*]

set_output_delay -max 400 {*}$registers [get_ports irq]
set_output_delay -min 0 {*}$registers [get_ports irq]

# STATUS

set_output_delay -max 400 {*}$core [get_ports {reg_clk_phase mbist_done mbist_fail}]
set_output_delay -min 0 {*}$core [get_ports {reg_clk_phase mbist_done mbist_fail}]

# SCAN PINS

# scan_out is held low by test_mode here, and keeps the tester's 4 ns so that every output has a budget.
set_output_delay -max 4000 {*}$core [get_ports scan_out*]
set_output_delay -min 0 {*}$core [get_ports scan_out*]

# RESETS

# The reset pins are asynchronous to clk and reach only the first synchronizer stages. The bound of one clk period
# keeps the two resets within a cycle of each other, and hold is cut because the synchronizer takes any arrival.
set reset_pins [get_ports {core_rst_n reg_rst_n}]
set first_stages [get_pins -hierarchical *_reset_sync*sync_q0*/D]
set_max_delay 888.9 -ignore_clock_latency -from $reset_pins -to $first_stages
set_false_path -hold -from $reset_pins -to $first_stages
