source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
source flow/place_repair.tcl

# SETUP REPAIR
# Setup alone: with ideal clocks the hold misses are not yet the real ones,
# and their repair with buf_4 cost 31,000 um2 here (run 17). Hold is repaired
# once the tree is built.
use_cells_for setup
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source flow/place_report.tcl
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
