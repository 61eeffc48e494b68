# One mode a session, read from the sign-off SDC files of that mode, at the slow corner.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode $::env(MODE_NAME)
set report $::env(REPORTS_DIR)/3_place_${mode}_slow.rpt
utl::redirectFileBegin $report
puts "Placed design, $mode mode from its sign-off SDC, slow corner, placement parasitics, ideal clocks"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -digits 1
utl::redirectFileEnd
utl::info FLW 971 "Wrote $report"
