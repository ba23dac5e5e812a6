source flow/corner_rc.tcl
source flow/weak_cells.tcl

# REPAIR MARGINS
# On nets of 400 um or more, the extracted capacitance at the slow corner ran
# up to 1.95 times the placement estimate (90th percentile, run 15, revision
# A's final database), so load and slew are repaired to half their limits on
# placement wires.
set ::env(CAP_MARGIN) 50
set ::env(SLEW_MARGIN) 50
use_cells_for load
