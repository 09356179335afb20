# slack of the placed design in one sign-off mode at both corners, with placement parasitics
set mode $::env(SIGNOFF_MODE)
unset -nocomplain ::env(FLOW_SCAN_FREE)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

foreach corner {slow fast} {
  puts "mode $mode corner $corner setup"
  report_checks -path_delay max -scenes $corner -format slack_only
  puts "mode $mode corner $corner hold"
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
