# ENVIRONMENT

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so the macros carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# TESTER PINS

# Every pin is a tester pin with 4 ns each way, timed against the phase of the flops behind it. The phase is read
# from the netlist, so it follows the group assignment in the top and the chain order. scan_en and the reset pins,
# which reach several groups, and any other such pin go with scan_clk0, which starts the tester cycle.
proc tester_phase {port} {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    set phases {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter is_register_clock] {
            foreach clock [get_property $clock_pin clocks] {
                if {[regexp {^scan_clk[0-3]} [get_name $clock] phase]} { lappend phases $phase }
            }
        }
    }
    set phases [lsort -unique $phases]
    if {[llength $phases] == 1} { return $phases }
    return scan_clk0
}

source /opt/signoff/sdc.tcl
foreach phase {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    set tester($phase) [at_mean_arrival $phase]
    set inputs($phase) {}
    set outputs($phase) {}
}
set every_group [get_ports {scan_en core_rst_n reg_rst_n}]
foreach port [all_inputs -no_clocks] {
    if {$port in $every_group} continue
    lappend inputs([tester_phase $port]) $port
}
lappend inputs(scan_clk0) {*}$every_group
foreach port [all_outputs] {
    lappend outputs([tester_phase $port]) $port
}

foreach phase {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    if {[llength $inputs($phase)]} {
        set_input_delay -max 4000 {*}$tester($phase) $inputs($phase)
        set_input_delay -min 0 {*}$tester($phase) $inputs($phase)
    }
    if {[llength $outputs($phase)]} {
        set_output_delay -max 4000 {*}$tester($phase) $outputs($phase)
        set_output_delay -min 0 {*}$tester($phase) $outputs($phase)
    }
}

# The tester changes scan_en and the reset pins within 4 ns of the scan_clk0 edge of a cycle in which scan_clk1 to
# scan_clk3 do not pulse, so groups 1 to 3 first sample them in the next cycle.
set_multicycle_path -setup 2 -from $every_group -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]
set_multicycle_path -hold 1 -from $every_group -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]

# RESETS

# The synchronizers are bypassed here, but their first stages still take the reset pins on clk. The bound is one clk
# period after the tester's 4 ns, and hold is cut because the synchronizer takes any arrival.
set reset_pins [get_ports {core_rst_n reg_rst_n}]
set first_stages [get_pins -hierarchical *_reset_sync*sync_q0*/D]
set_max_delay 4888.9 -ignore_clock_latency -from $reset_pins -to $first_stages
set_false_path -hold -from $reset_pins -to $first_stages
