# DRIVER CELLS FOR REPAIR
# Every setup miss since run 12 ran through a buf_1 or buf_2 that was sized
# on estimated wires and then drove 0.23 to 0.39 pF of routed wire, and without
# the delay cells in the list repair_design takes dlygate4sd3_1 as its
# smallest buffer (run 15). So load, slew and setup repair leave out the weak
# cells, and only hold repair takes them. Load, slew and fanout repair
# buffers with buf_4 alone: given buf_8 and buf_16 it took them for most of
# its buffers (3,447 buf_8 at global placement, 80,700 um2 more than run 15,
# where the outline leaves about 13,000 um2, run 17).
set ::weak_cells {}
set ::large_buffers {}
foreach {list names} {
    ::weak_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    ::large_buffers {sg13g2_buf_8 sg13g2_buf_16}
} {
    foreach name $names {
        set cells [get_lib_cells $name]
        if {[llength $cells] == 0} {
            error "no Liberty cell $name"
        }
        lappend $list {*}$cells
    }
}

# The resizer keeps the buffer list of its first repair in a session, and
# reporting the buffers builds it again (run 17: hold repair after
# unset_dont_use took buf_4 for 2,141 hold buffers).
proc use_cells_for {repair} {
    switch $repair {
        load {
            set_dont_use $::weak_cells
            set_dont_use $::large_buffers
        }
        setup {
            set_dont_use $::weak_cells
            unset_dont_use $::large_buffers
        }
        hold {
            unset_dont_use $::weak_cells
            unset_dont_use $::large_buffers
        }
        default {
            error "no cell choice for $repair repair"
        }
    }
    sta::with_output_to_variable buffers {
        report_buffers -filtered
    }
    regexp {(\S+) is the buffer chosen for hold fixing} $buffers -> hold_buffer
    puts "Cells for $repair repair: hold buffer $hold_buffer"
}

# Weak buffers that global placement put on long nets take buf_4. Nets of
# 200 um or more are the ones whose extracted load ran well above the
# placement estimate (run 15: 1.1 times at the 90th percentile up to 400 um,
# 1.9 times beyond).
proc strengthen_weak_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            set box [[$pin getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        if {$length < 200.0} continue
        replace_cell [get_cells [$inst getName]] sg13g2_buf_4
        incr count
    }
    puts "Weak buffers on nets of 200 um or more: $count now buf_4"
}

