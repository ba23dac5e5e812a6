# BANK PORT REGISTERS
# The registers that drive each SRAM's enables, addresses and write data, and
# those that capture its read data, are placed in the first rows in front of
# its pins and fixed for global placement, so that the lane's logic is placed
# around them. Left to the placer, sample lane 0's write enable register stood
# 510 um from its bank and broke the SRAM's input slew limit (run 15). A
# placement region for these registers made the placer diverge twice, so
# fixed cells are used instead. They are released after global placement,
# so that sizing may still change them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::pin_halo [expr {round(40.0 * $dbu)}]
set ::search_rows 8

# Port registers of one SRAM: each register with the mean x of its pins
proc port_registers {sram} {
    set targets [dict create]
    foreach pin [$sram getITerms] {
        set name [[$pin getMTerm] getName]
        if {![regexp {^(A_MEN|A_WEN|A_ADDR|A_DIN|B_MEN|B_REN|B_ADDR|B_DOUT)} $name]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        lassign [$pin getAvgXY] found x y
        set registers {}
        if {[string match B_DOUT* $name]} {
            foreach load [$net getITerms] {
                if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
                    lappend registers [$load getInst]
                }
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match sg13g2_*df* [[[$driver getInst] getMaster] getName]]} {
                lappend registers [$driver getInst]
            }
        }
        foreach register $registers {
            dict lappend targets [$register getName] $x
        }
    }
    set result {}
    dict for {name xs} $targets {
        set sum 0
        foreach x $xs {
            incr sum $x
        }
        lappend result [list [[ord::get_db_block] findInst $name] [expr {$sum / [llength $xs]}]]
    }
    return [lsort -integer -index 1 $result]
}

# Rows in front of an SRAM's pin edge, nearest first
proc rows_in_front {sram} {
    set box [$sram getBBox]
    set pins_up [expr {[$sram getOrient] eq "MX"}]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        if {$pins_up} {
            set distance [expr {[$row_box yMin] - [$box yMax] - $::pin_halo}]
        } else {
            set distance [expr {[$box yMin] - $::pin_halo - [$row_box yMax]}]
        }
        if {$distance < 0} continue
        lappend rows [list $row $distance]
    }
    return [lrange [lsort -integer -index 1 $rows] 0 [expr {$::search_rows - 1}]]
}

# Nearest free site to a centre x in a row, or an empty list
proc free_x {row width centre} {
    set box [$row getBBox]
    set site [$row getSpacing]
    set origin [$box xMin]
    set start [expr {$origin + round(double($centre - $width / 2 - $origin) / $site) * $site}]
    set key $row
    set used [expr {[dict exists $::occupied $key] ? [dict get $::occupied $key] : {}}]
    for {set step 0} {$step < [$row getSiteCount]} {incr step} {
        foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$x < $origin || $x + $width > [$box xMax]} continue
            set clear 1
            foreach span $used {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $x
            }
        }
    }
    return {}
}

# Fixed standard cells already in the rows
set ::occupied [dict create]
set rows_at [dict create]
foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} continue
    foreach row [dict get $rows_at [$box yMin]] {
        set row_box [$row getBBox]
        if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
        dict lappend ::occupied $row [list [$box xMin] [$box xMax]]
    }
}

set placed 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set rows [rows_in_front $sram]
    if {[llength $rows] < $::search_rows} {
        error "[$sram getName] has [llength $rows] rows in front of its pins, fewer than $::search_rows"
    }
    set registers [port_registers $sram]
    set farthest 0
    foreach entry $registers {
        lassign $entry inst target
        if {[$inst isFixed]} {
            error "[$inst getName] serves two SRAMs"
        }
        set width [[$inst getMaster] getWidth]
        set best {}
        foreach candidate $rows {
            lassign $candidate row distance
            set x [free_x $row $width $target]
            if {$x eq ""} continue
            set cost [expr {abs($x + $width / 2 - $target) + $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $x]
            }
        }
        if {$best eq ""} {
            error "no room for [$inst getName] in front of [$sram getName]"
        }
        lassign $best cost row x
        set y [[$row getBBox] yMin]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend ::occupied $row [list $x [expr {$x + $width}]]
        set farthest [expr {max($farthest, $cost)}]
        incr placed
    }
    puts [format "Bank ports: %d registers in front of %s, worst %.1f um of pin offset and row depth" \
        [llength $registers] [$sram getName] [expr {double($farthest) / $dbu}]]
}
puts "Bank ports: $placed registers fixed"
