# SLEW, LOAD AND TIMING
# Routes between the channels of a column go round its SRAMs, since no layer
# below Metal5 crosses them, so some nets are longer than placement's
# estimate. Slew, load and then timing are repaired on the global routes,
# with the sign-off capacitance at each corner, and the touched nets are
# routed again. Run 10 read -0.92 ns here and -3.04 ns at sign-off without
# this repair, so the global routes are not pessimistic here. The estimate
# is made again after each change of the cell choice, which otherwise leaves
# it in a state that the repair refuses (EST-0104).
source flow/corner_rc.tcl
source flow/weak_cells.tcl
source flow/error_tree.tcl

# On nets of 400 um or more, the extracted capacitance at the slow corner ran
# up to 1.44 times the global-route estimate (90th percentile, run 15,
# revision A's final database routed again), so load and slew are repaired
# to 70% of their limits here.
set ::env(CAP_MARGIN) 30
set ::env(SLEW_MARGIN) 30
use_cells_for load
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

use_cells_for setup
estimate_parasitics -global_routing
repair_timing_helper -setup
use_cells_for hold
estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# ERROR BROADCAST
# Sized last: a resized cell leaves the estimate in a state that the repair
# commands refuse (EST-0104), even once it is made again.
size_error_branches -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
source flow/report_broadcast.tcl
report_bank_ports $::env(REPORTS_DIR)/bank_ports_grt.rpt
report_error_tree $::env(REPORTS_DIR)/error_tree_grt.rpt

# ANTENNA REPAIR
# Diodes go in on the global routes, with a 30% margin on the ratio, so that
# the detailed router's own repair rarely needs another pass.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
