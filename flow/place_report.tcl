global_connect
source flow/report_broadcast.tcl
report_bank_ports $::env(REPORTS_DIR)/bank_ports_place.rpt
report_error_tree $::env(REPORTS_DIR)/error_tree_place.rpt
