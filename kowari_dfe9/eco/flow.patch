--- a/Makefile
+++ b/Makefile
@@ -5,7 +5,7 @@
 WORK = build/flow/$(REV)
 
 ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
-	NUM_CORES=$(NUM_CORES) TMPDIR=/tmp
+	NUM_CORES=$(NUM_CORES) TMPDIR=/tmp FLOW_VARIANT=eco
 ORFS_SYNTH = $(ORFS) WORK_HOME=$(SYNTH_WORK) RESULTS_DIR=$(SYNTH_WORK)/results \
 	LOG_DIR=$(SYNTH_WORK)/logs REPORTS_DIR=$(SYNTH_WORK)/reports OBJECTS_DIR=$(SYNTH_WORK)/objects
 ORFS_REV = $(ORFS) WORK_HOME=$(WORK) RESULTS_DIR=$(WORK)/results \
@@ -176,12 +176,58 @@
 $(RESULTS)/5_route.odb: $(RESULTS)/5_5_eco.odb $(ECO_INPUTS)
 	$(call ECO_ROUND,5_6_eco,5_5_eco.odb,5_route.odb)
 
+# METAL-ONLY ECO
+# This copy routes no layout of its own. Each revision's final database is
+# read from the base build, which is never written, and the spare cells are
+# connected as the revision's patch list says. The result is the stage's
+# 6_1_fill.odb, and the flow's final report and GDS follow as in the base.
+# No fill step runs, since the base's fill cells stay where they are.
+ECO_BASE ?= ../kowari_dfe9/build/flow/$(REV)/results
+ECO_METAL_INPUTS = flow/eco_metal.tcl flow/clipped_$(REV).tcl flow/fastroute.tcl flow/corner_rc.tcl flow/routed.sdc
+
+$(RESULTS)/6_1_fill.odb: $(ECO_BASE)/6_final.odb $(ECO_METAL_INPUTS)
+	mkdir -p $(RESULTS)
+	cp $(ECO_BASE)/5_route.sdc $(RESULTS)/5_route.sdc
+	cp flow/routed.sdc $(RESULTS)/6_1_fill.sdc
+	$(ORFS_REV) run RUN_SCRIPT=flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_eco_metal NUM_CORES=4 \
+		ECO_BASE_ODB=$(abspath $(ECO_BASE)/6_final.odb) ECO_PATCH_LIST=flow/clipped_$(REV).tcl
+
+# A patch list judged on the global routes alone, in a folder of its own:
+# ECO_LIST names another list than the revision's
+SCREEN = $(WORK)/screen
+ECO_LIST ?= flow/clipped_$(REV).tcl
+
+screen:
+	mkdir -p $(SCREEN)/results
+	$(ORFS) WORK_HOME=$(SCREEN) RESULTS_DIR=$(SCREEN)/results LOG_DIR=$(SCREEN)/logs \
+		REPORTS_DIR=$(SCREEN)/reports OBJECTS_DIR=$(SCREEN)/objects FLOORPLAN_REVISION=$(REV) \
+		run RUN_SCRIPT=flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_eco_screen NUM_CORES=4 ECO_SCREEN=1 \
+		ECO_BASE_ODB=$(abspath $(ECO_BASE)/6_final.odb) ECO_PATCH_LIST=$(ECO_LIST)
+
+# The slicer step and the new paths at slow and fast on the base's and the
+# ECO's final databases, with their extracted parasitics
+report-eco-paths:
+	mkdir -p $(WORK)/base
+	cp $(ECO_BASE)/6_final.spef $(WORK)/base/6_final.spef
+	$(ORFS_REV) run RUN_SCRIPT=flow/eco_paths.tcl RUN_LOG_NAME_STEM=eco_paths_base PATHS_NAME=base \
+		PATHS_ODB=$(abspath $(ECO_BASE)/6_final.odb) PATHS_SPEF=$(abspath $(WORK)/base/6_final.spef)
+	$(ORFS_REV) run RUN_SCRIPT=flow/eco_paths.tcl RUN_LOG_NAME_STEM=eco_paths PATHS_NAME=eco \
+		PATHS_ODB=$(abspath $(RESULTS)/6_final.odb) PATHS_SPEF=$(abspath $(RESULTS)/6_final.spef)
+
+# The routed picture with the used spare cells marked
+image-eco: $(WORK)/routed_eco.png
+
+$(WORK)/routed_eco.png: $(RESULTS)/6_final.odb flow/clipped_$(REV).tcl flow/used_spares.tcl flow/layout_image.py
+	mkdir -p $(WORK)/reports
+	IMAGE_ODB=$(RESULTS)/6_final.odb ECO_PATCH_LIST=flow/clipped_$(REV).tcl USED_SPARES=$(WORK)/reports/used_spares.txt \
+		openroad -no_init -no_splash -exit flow/used_spares.tcl
+	IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_PNG=$@ IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_WIRES=1 \
+		IMAGE_LANES=$(WORK)/reports/used_spares.txt klayout -zz -r flow/layout_image.py
+
 final: $(RESULTS)/6_final.odb
 
 # The final report reads the flow constraints once, as 6_1_fill.sdc.
-$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb flow/final_report.tcl flow/routed.sdc
-	$(ORFS_REV) do-6_1_fill do-6_1_fill.sdc
-	cp flow/routed.sdc $(RESULTS)/6_1_fill.sdc
+$(RESULTS)/6_final.odb: $(RESULTS)/6_1_fill.odb flow/final_report.tcl
 	$(ORFS_REV) do-6_final.sdc do-6_report
 
 gds: $(RESULTS)/6_final.gds
--- a/flow/eco_metal.tcl
+++ b/flow/eco_metal.tcl
@@ -0,0 +1,396 @@
+source $::env(SCRIPTS_DIR)/load.tcl
+source $::env(SCRIPTS_DIR)/read_liberty.tcl
+read_db $::env(ECO_BASE_ODB)
+source $::env(PLATFORM_DIR)/setRC.tcl
+source $::env(FASTROUTE_TCL)
+
+# CONSTRAINTS
+# The flow constraints are read once, as the final report reads them. Read
+# again over a written SDC they left freed input delays in the timer (run 31).
+read_sdc flow/routed.sdc
+set_propagated_clock [all_clocks]
+source flow/corner_rc.tcl
+
+set block [ord::get_db_block]
+
+proc cell_state {} {
+    set state [dict create]
+    foreach inst [[ord::get_db_block] getInsts] {
+        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
+            [$inst getOrient] [$inst getPlacementStatus]]
+    }
+    return $state
+}
+set cells_before [cell_state]
+
+# PATCH LIST
+# Spare inputs leave their cluster's tie net for a design net or a new net,
+# spare outputs drive new nets, and a design input may move onto a new net.
+# Design nets are named by the output pin that drives them, since buffering
+# renames nets from one build to the next.
+set eco_commands {}
+proc eco_output {pin net} {
+    lappend ::eco_commands [list output $pin $net]
+}
+proc eco_input {pin source} {
+    lappend ::eco_commands [list input $pin $source]
+}
+proc eco_load {pin net} {
+    lappend ::eco_commands [list load $pin $net]
+}
+source $::env(ECO_PATCH_LIST)
+
+proc eco_pin {name} {
+    set slash [string last / $name]
+    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
+    if {$slash < 0 || $inst eq "NULL"} {
+        error "no instance for pin $name"
+    }
+    set pin [$inst findITerm [string range $name [expr {$slash + 1}] end]]
+    if {$pin eq "NULL"} {
+        error "no pin $name"
+    }
+    return $pin
+}
+
+proc spare_cluster {pin} {
+    set name [[$pin getInst] getName]
+    if {![regexp {^(spare_\d+)_(\w+)$} $name -> cluster cell]} {
+        error "[$pin getName] is not a pin of a spare cell"
+    }
+    return [list $cluster $cell]
+}
+
+# CHECKS
+# Every edit is checked before any is made. A spare flop takes only its D:
+# its clock, scan enable, reset and chain stay as placement made them, and
+# its Q keeps the next flop's SCD among its loads.
+set new_nets [dict create]
+foreach command $eco_commands {
+    lassign $command kind name net
+    if {$kind eq "output"} {
+        if {[dict exists $new_nets $net] || [$block findNet $net] ne "NULL"} {
+            error "net $net exists already"
+        }
+        dict set new_nets $net $name
+    }
+}
+set loads [dict create]
+set design_nets [dict create]
+foreach command $eco_commands {
+    lassign $command kind name target
+    set pin [eco_pin $name]
+    switch $kind {
+        output {
+            lassign [spare_cluster $pin] cluster cell
+            if {![$pin isOutputSignal] || [$pin getNet] ne "NULL" || [string match flop_* $cell]} {
+                error "$name is not a free output of a spare gate"
+            }
+        }
+        input {
+            lassign [spare_cluster $pin] cluster cell
+            set tie [$pin getNet]
+            if {![$pin isInputSignal] || $tie eq "NULL" || ![string match ${cluster}_tie_*_net [$tie getName]]} {
+                error "$name is not a spare input on its cluster's tie net"
+            }
+            if {[string match flop_* $cell] && [[$pin getMTerm] getName] ne "D"} {
+                error "$name: only D of a spare flop may change"
+            }
+            if {![dict exists $new_nets $target]} {
+                set source [eco_pin $target]
+                if {![$source isOutputSignal] || [$source getNet] eq "NULL"} {
+                    error "$target drives no net"
+                }
+                dict set design_nets [[$source getNet] getName] 1
+            }
+            dict incr loads $target
+        }
+        load {
+            if {![catch {spare_cluster $pin}] || ![$pin isInputSignal] || ![dict exists $new_nets $target]} {
+                error "$name can only move from a design net onto a new net"
+            }
+            dict set design_nets [[$pin getNet] getName] 1
+            dict incr loads $target
+        }
+        default {
+            error "unknown patch list command $kind"
+        }
+    }
+}
+dict for {net driver} $new_nets {
+    if {![dict exists $loads $net]} {
+        error "new net $net has no load"
+    }
+}
+
+global_route -start_incremental
+
+# GLOBAL-ROUTE TIMING
+# The slicer step is the block's tightest one-cycle path. Its registers are
+# timed at the slow corner on the global routes before and after the edits.
+proc slicer_report {title} {
+    estimate_parasitics -global_routing
+    set starts [get_cells -quiet {u_combine.sum_i* u_combine.sum_q* u_combine.b1_i* u_combine.b1_q* u_combine.share_*}]
+    set ends [get_pins -quiet {u_combine.out_sym*/D u_combine.out_dec*/D u_combine.decision_last*/D \
+        u_combine.error_y_*/D u_combine.error_reference*/D}]
+    if {[llength $starts] == 0 || [llength $ends] == 0} {
+        error "no slicer registers found"
+    }
+    puts "ECO: slicer step, $title"
+    report_checks -path_delay max -corner slow -from $starts -to $ends -format end -group_path_count 5 -digits 3
+    puts [format "ECO: worst setup slack at slow, %s: %.3f ns" $title [worst_slack -max -corner slow]]
+}
+slicer_report "base"
+
+proc net_slack {net} {
+    set paths [find_timing_paths -through $net -path_delay max -corner slow]
+    if {[llength $paths] == 0} {
+        return [list inf ""]
+    }
+    set path [lindex $paths 0]
+    return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
+}
+# The timer's own violation counters crash on fanout (signal 11), so the
+# report is counted instead.
+proc electrical_count {stage} {
+    set report $::env(REPORTS_DIR)/6_0_eco_metal_electrical_$stage.rpt
+    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
+    set stream [open $report]
+    set count [regexp -all {\(VIOLATED\)} [read $stream]]
+    close $stream
+    return $count
+}
+set base_electrical [electrical_count base]
+set base_slack [dict create]
+foreach name [dict keys $design_nets] {
+    dict set base_slack $name [lindex [net_slack [get_nets $name]] 0]
+}
+
+# EDITS
+# Spares are don't-touch so that no repair takes them; the mark is lifted
+# for the edit and set again.
+set touched [dict create]
+proc touch {net} {
+    if {$net ne "NULL"} {
+        dict set ::touched [$net getName] $net
+    }
+}
+set spares [dict create]
+foreach command $eco_commands {
+    set inst [[eco_pin [lindex $command 1]] getInst]
+    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
+        dict set spares [$inst getName] $inst
+        $inst setDoNotTouch 0
+    }
+}
+
+dict for {name driver} $new_nets {
+    set net [odb::dbNet_create $block $name]
+    [eco_pin $driver] connect $net
+    touch $net
+}
+foreach command $eco_commands {
+    lassign $command kind name target
+    if {$kind eq "output"} continue
+    set pin [eco_pin $name]
+    if {[dict exists $new_nets $target]} {
+        set net [$block findNet $target]
+    } else {
+        set net [[eco_pin $target] getNet]
+    }
+    touch [$pin getNet]
+    $pin disconnect
+    $pin connect $net
+    touch $net
+    puts "ECO: $name on [$net getName]"
+}
+dict for {name inst} $spares {
+    $inst setDoNotTouch 1
+}
+
+# Each touched net is routed again whole, tie nets included, since an old
+# wire would still reach a pin that left the net.
+foreach name [lsort [dict keys $touched]] {
+    set net [dict get $touched $name]
+    if {[$net isSpecial]} {
+        error "touched net $name is a special net"
+    }
+    set wire [$net getWire]
+    if {$wire ne "NULL"} {
+        odb::dbWire_destroy $wire
+    }
+}
+global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_metal.rpt
+
+slicer_report "patched"
+puts "ECO: touched nets at slow, global routes"
+puts [format "%-28s %9s %9s %9s %9s  %s" net base slack slew "load pF" endpoint]
+foreach name [lsort [dict keys $touched]] {
+    set net [get_nets $name]
+    lassign [net_slack $net] slack endpoint
+    set base -
+    if {[dict exists $base_slack $name]} {
+        set base [dict get $base_slack $name]
+    } elseif {[dict exists $new_nets $name]} {
+        set base new
+    }
+    set slew ""
+    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
+        set slew [format %.3f [get_property $driver slew_max]]
+    }
+    set load [format %.4f [expr {[sta::Net_capacitance $net [sta::find_scene slow] max] * 1e12}]]
+    puts [format "%-28s %9s %9s %9s %9s  %s" $name $base $slack $slew $load $endpoint]
+}
+report_checks -path_delay max -corner slow -through [get_nets [dict keys $new_nets]] \
+    -group_path_count 3 -fields {slew cap fanout} -digits 3
+report_checks -path_delay min -corner fast -through [get_nets [dict keys $new_nets]] -digits 3
+set electrical [electrical_count patched]
+puts "ECO: slew, load and fanout violations on global routes: $base_electrical before, $electrical after"
+if {$electrical > $base_electrical} {
+    error "the edits add slew, load or fanout violations"
+}
+
+# SCREENING
+# With ECO_SCREEN set, a patch list is judged on the global routes and the
+# stage ends here: each touched net's guide length per layer, and the antenna
+# check on the global routes. The checker reads global routes only while no
+# net holds a detailed wire, so every wire is detached for it. The estimate
+# misses a violation that detailed routing makes with other layers (run 35).
+if {[env_var_equals ECO_SCREEN 1]} {
+    puts "ECO: touched nets' global routes, um of guide per layer"
+    foreach name [lsort [dict keys $touched]] {
+        set lengths [dict create]
+        foreach guide [[dict get $touched $name] getGuides] {
+            set box [$guide getBox]
+            dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) / 1000}]
+        }
+        puts [format "%-28s %s" $name [join [lmap layer [lsort [dict keys $lengths]] {format "%s %d" $layer [dict get $lengths $layer]}] ", "]]
+    }
+    foreach net [$block getNets] {
+        set wire [$net getWire]
+        if {$wire ne "NULL"} {
+            odb::dbWire_detach $wire
+        }
+    }
+    set estimated 0
+    foreach name [lsort [dict keys $touched]] {
+        if {[check_antennas -net $name] > 0} {
+            puts "ECO: antenna violation on the global routes of $name"
+            incr estimated
+        }
+    }
+    puts "ECO: touched nets breaking the antenna rule on global routes: $estimated"
+    exit
+}
+
+# DETAILED ROUTING
+# The flow's own settings, on the threads that the stage was given
+set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_metal_drc.rpt -verbose 1]
+append_env_var route_args dbProcessNode -db_process_node 1
+append_env_var route_args OR_SEED -or_seed 1
+append_env_var route_args OR_K -or_k 1
+append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
+append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
+append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
+append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
+append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
+if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
+    set route_args [concat [list -output_drc $::env(REPORTS_DIR)/6_0_eco_metal_drc.rpt] $::env(DETAILED_ROUTE_ARGS)]
+}
+proc wire_shapes {} {
+    set shapes [dict create]
+    foreach net [[ord::get_db_block] getNets] {
+        set wire [$net getWire]
+        if {$wire ne "NULL"} {
+            dict set shapes [$net getName] [list [$wire count] [$wire length]]
+        }
+    }
+    return $shapes
+}
+set shapes_before [wire_shapes]
+detailed_route {*}$route_args
+
+# RESULT CHECKS
+# The base has no antenna violation, and a repair would add diodes, so any
+# violation, on a touched net or on a neighbour that the router moved, stops
+# the stage. The patch list must then change the net's ends.
+set violations [detailed_route_num_drvs]
+if {$violations > 0} {
+    error "detailed routing left $violations violations"
+}
+set antenna_report $::env(REPORTS_DIR)/6_0_eco_metal_antennas.log
+set antenna_nets [check_antennas -report_file $antenna_report]
+if {$antenna_nets > 0} {
+    set stream [open $antenna_report]
+    set names [regexp -all -inline -line {^Net: (\S+)} [read $stream]]
+    close $stream
+    error "antenna violations on $antenna_nets nets: [lmap {line name} $names {set name}]"
+}
+if {![design_is_routed]} {
+    error "unrouted nets after the ECO"
+}
+set moved 0
+dict for {name shapes} [wire_shapes] {
+    if {![dict exists $touched $name] && (![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $shapes)} {
+        incr moved
+    }
+}
+puts "ECO: untouched nets whose wires the router changed: $moved"
+set cells_after [cell_state]
+if {[dict size $cells_after] != [dict size $cells_before]} {
+    error "cell count changed from [dict size $cells_before] to [dict size $cells_after]"
+}
+dict for {name state} $cells_before {
+    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
+        error "cell $name was added, moved or changed"
+    }
+}
+
+# Each touched net's routing: wire length in um on each layer, and its vias
+proc wire_layers {wire} {
+    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
+    set lengths [dict create]
+    set vias [dict create]
+    set decoder [odb::dbWireDecoder]
+    $decoder begin $wire
+    set previous {}
+    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
+        set layer [[$decoder getLayer] getName]
+        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
+            set previous {}
+        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
+            set point [lrange [$decoder getPoint] 0 1]
+            if {[llength $previous] == 2} {
+                set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + \
+                    abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
+                dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
+            }
+            set previous $point
+        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
+            dict incr vias [[$decoder getTechVia] getName]
+        } elseif {$op == $odb::dbWireDecoder_VIA} {
+            dict incr vias [[$decoder getVia] getName]
+        }
+    }
+    set text [lmap layer [lsort [dict keys $lengths]] {format "%s %.1f" $layer [dict get $lengths $layer]}]
+    dict for {via count} $vias {
+        lappend text "$via x$count"
+    }
+    return [join $text ", "]
+}
+
+puts "ECO: touched nets and their layers"
+foreach name [lsort [dict keys $touched]] {
+    set net [dict get $touched $name]
+    set wire [$net getWire]
+    if {$wire eq "NULL"} {
+        if {[llength [$net getITerms]] > 1} {
+            error "touched net $name has no wire"
+        }
+        puts [format "%-28s no wire (one pin)" $name]
+        continue
+    }
+    puts [format "%-28s %s" $name [wire_layers $wire]]
+}
+
+write_db $::env(RESULTS_DIR)/6_1_fill.odb
--- a/flow/eco_paths.tcl
+++ b/flow/eco_paths.tcl
@@ -0,0 +1,42 @@
+source $::env(SCRIPTS_DIR)/load.tcl
+source $::env(SCRIPTS_DIR)/read_liberty.tcl
+read_db $::env(PATHS_ODB)
+source $::env(PLATFORM_DIR)/setRC.tcl
+source flow/corner_rc.tcl
+read_sdc $::env(CTS_SDC_FILE)
+set_propagated_clock [all_clocks]
+read_corner_spefs $::env(PATHS_SPEF)
+
+# SLICER STEP AND THE NEW PATHS
+# Setup at slow and hold at fast with the extracted parasitics. In the base
+# the spare flop's D is tied, so it has no path.
+proc worst {args} {
+    set slack ""
+    foreach path [find_timing_paths {*}$args] {
+        set value [get_property $path slack]
+        if {$slack eq "" || $value < $slack} {
+            set slack $value
+        }
+    }
+    return [expr {$slack eq "" ? "none" : [format "%.3f ns" $slack]}]
+}
+set starts [get_cells {u_combine.sum_i* u_combine.sum_q* u_combine.b1_i* u_combine.b1_q* u_combine.share_*}]
+set ends [get_pins {u_combine.out_sym*/D u_combine.out_dec*/D u_combine.decision_last*/D \
+    u_combine.error_y_*/D u_combine.error_reference*/D}]
+set flop [get_pins spare_39_flop_0/D]
+set read_value [get_pins {u_regs.reg_rdata\[6\]$_DFFE_PN0P_/D}]
+if {[llength $starts] == 0 || [llength $ends] == 0 || [llength $read_value] != 1} {
+    error "slicer or read registers not found"
+}
+set report $::env(REPORTS_DIR)/eco_paths_$::env(PATHS_NAME).rpt
+set stream [open $report w]
+puts $stream "$::env(PATHS_NAME), worst slack"
+puts $stream "slicer step, setup at slow: [worst -from $starts -to $ends -path_delay max -scenes slow]"
+puts $stream "slicer step, hold at fast: [worst -from $starts -to $ends -path_delay min -scenes fast]"
+puts $stream "spare_39_flop_0/D, setup at slow: [worst -to $flop -path_delay max -scenes slow]"
+puts $stream "spare_39_flop_0/D, hold at fast: [worst -to $flop -path_delay min -scenes fast]"
+puts $stream "reg_rdata\[6\] register, setup at slow from clk_core registers: [worst -from [all_registers -clock_pins] -to $read_value -path_delay max -scenes slow]"
+puts $stream "reg_rdata\[6\] register, hold at fast: [worst -to $read_value -path_delay min -scenes fast]"
+puts $stream "whole block, setup at slow: [format %.3f [worst_slack -max -corner slow]] ns"
+close $stream
+puts [exec cat $report]
--- a/flow/layout_image.py
+++ b/flow/layout_image.py
@@ -67,7 +67,7 @@
 lane_colours = {
     "ring": "#606060", "sample0": "#d62728", "sample1": "#ff7f0e", "sample2": "#bcbd22",
     "symbol0": "#2ca02c", "symbol1": "#17becf", "symbol2": "#9467bd", "symbol3": "#e377c2",
-    "symbol4": "#8c564b", "symbol5": "#1f3a93",
+    "symbol4": "#8c564b", "symbol5": "#1f3a93", "spare": "#e000e0",
 }
 if os.environ.get("IMAGE_LANES"):
     top = layout.top_cell()
@@ -86,8 +86,9 @@
         for line in boxes:
             unit, *corners = line.split()
             x0, y0, x1, y1 = (round(int(value) * scale) for value in corners)
-            # Flops are small at this scale, so each is drawn 4 um wide
-            grow = round(2.0 / layout.dbu)
+            # Flops are small at this scale, so each is drawn 4 um wide, and
+            # a used spare cell 20 um wide
+            grow = round((10.0 if unit == "spare" else 2.0) / layout.dbu)
             top.shapes(layers[unit]).insert(db.Box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
 
 view.max_hier()
--- a/flow/used_spares.tcl
+++ b/flow/used_spares.tcl
@@ -0,0 +1,47 @@
+read_db $::env(IMAGE_ODB)
+set block [ord::get_db_block]
+set dbu [$block getDbUnitsPerMicron]
+
+# USED SPARES
+# Every spare cell that the patch list names, as a box for the picture, and
+# its distance to the design cells on its nets
+set stream [open $::env(ECO_PATCH_LIST)]
+set names [lsort -unique [regexp -all -inline {spare_\d+_[a-z0-9_]+[a-z0-9]} [read $stream]]]
+close $stream
+if {[llength $names] == 0} {
+    error "no spare cell in $::env(ECO_PATCH_LIST)"
+}
+set out [open $::env(USED_SPARES) w]
+foreach name $names {
+    set inst [$block findInst $name]
+    if {$inst eq "NULL"} {
+        error "no spare cell $name"
+    }
+    set box [$inst getBBox]
+    puts $out "spare [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
+    lassign [$inst getLocation] x y
+    set nearest {}
+    foreach pin [$inst getITerms] {
+        set net [$pin getNet]
+        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
+            continue
+        }
+        foreach other [$net getITerms] {
+            set cell [$other getInst]
+            if {[string match spare_* [$cell getName]]} {
+                continue
+            }
+            lassign [$cell getLocation] cell_x cell_y
+            set distance [expr {(abs($cell_x - $x) + abs($cell_y - $y)) / double($dbu)}]
+            lappend nearest [list $distance [$cell getName] [$net getName]]
+        }
+    }
+    set text "no design cell"
+    if {[llength $nearest] > 0} {
+        lassign [lindex [lsort -real -index 0 $nearest] 0] distance cell net
+        set text [format "%.0f um to %s on %s" $distance $cell $net]
+    }
+    puts [format "%-20s at %7.1f %7.1f  %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $text]
+}
+close $out
+puts "used spare cells: [llength $names]"
