source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
source flow/corner_rc.tcl

# CONSTRAINTS AND PARASITICS
# As in flow/report_endpoints.tcl. The global routes are not kept in the
# database, so they are made again.
if {![string match 3_* [file tail $::env(REPORT_ODB)]]} {
    set ::clock_tree_built 1
    read_sdc $::env(CTS_SDC_FILE)
    set_propagated_clock [all_clocks]
}
set parasitics $::env(REPORT_PARASITICS)
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
    source $::env(FASTROUTE_TCL)
    global_route
    estimate_parasitics -global_routing
} else {
    read_corner_spefs $parasitics
}

source flow/report_broadcast.tcl
set stage [file rootname [file tail $::env(REPORT_ODB)]]
report_bank_ports $::env(REPORTS_DIR)/bank_ports_$stage.rpt
report_error_tree $::env(REPORTS_DIR)/error_tree_$stage.rpt
