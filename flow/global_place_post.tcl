if {$::env(STITCH_SCAN_CHAINS)} {
    source flow/scan_stitch.tcl
}

# BANK PORT REGISTERS
# Fixed for global placement alone
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

source flow/error_tree.tcl
build_error_tree
source flow/weak_cells.tcl
strengthen_weak_buffers
source flow/corner_rc.tcl
size_error_branches -placement
global_connect
