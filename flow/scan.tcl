# SCAN FLOPS
# Every flop is swapped for its scan twin on the synthesized netlist, before
# the power grid is built (scan_replace fails on this kit once the grid
# exists). The netlist is read without constraints: exceptions that name pins
# of replaced flops would be written back without those pins.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

set_dft_config -max_chains 7 -clock_mixing no_mix
scan_replace

# Every scan flop takes scan_en now, and its scan data once the chains are
# stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        [$inst findITerm SCE] connect $scan_enable
    }
}

write_db $::env(RESULTS_DIR)/1_synth.odb
