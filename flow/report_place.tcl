# Only the slow corner is loaded, so that every figure below is an SS figure.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# FUNCTIONAL MODE AT THE SLOW CORNER
set_case_analysis 0 [get_ports {test_mode scan_en mbist_mode}]
set report $::env(REPORTS_DIR)/3_place_func_slow.rpt
utl::redirectFileBegin $report
puts "Placed design, func mode (test_mode, scan_en and mbist_mode at 0), slow corner, placement parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
utl::info FLW 970 "Wrote $report"
