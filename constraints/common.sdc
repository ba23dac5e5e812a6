# CLOCKS
if {$sdc_mode eq "shift"} {
    set core_period 40.0
    set sample_period 40.0
} else {
    set core_period 8.5106
    set sample_period 25.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_smp -period $sample_period [get_ports clk_smp]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $sample_period}] [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_smp}]

# TEST CONTROLS
if {$sdc_mode eq "func"} {
    # Functional mode: scan shift and the reset bypass are off
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode: chains shift, every flop resets straight from its reset port
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {out_valid out_sym[*] out_dec[*]}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set sample_clock [at_mean_arrival clk_smp]

if {$sdc_mode eq "shift"} {
    set stream_delay [expr {0.25 * $core_period}]
    set symbol_delay [expr {0.25 * $core_period}]
    set sample_delay [expr {0.25 * $sample_period}]
} else {
    set stream_delay [expr {0.3575 * $core_period}]
    set symbol_delay [expr {0.495 * $core_period}]
    set sample_delay 11.0
}
set core_port_delay [expr {0.25 * $core_period}]
set sample_port_delay [expr {0.25 * $sample_period}]

# Sample stream
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$sample_clock -max $sample_delay $sample_inputs
set_input_delay {*}$sample_clock -min 0.0 $sample_inputs

# References and headers
set stream_inputs [get_ports {ref_valid ref_sym[*] hdr_valid hdr_remote[*]}]
set stream_outputs [get_ports {ref_ready hdr_ready}]
set_input_delay {*}$core_clock -max $stream_delay $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max $stream_delay $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# Equalized symbols
set symbol_outputs [get_ports {out_valid out_sym[*] out_dec[*]}]
set_output_delay {*}$core_clock -max $symbol_delay $symbol_outputs
set_output_delay {*}$core_clock -min 0.0 $symbol_outputs

# Register port
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$core_clock -max $core_port_delay $register_outputs
set_output_delay {*}$core_clock -min 0.0 $register_outputs

# Scan chains 0 to 5 on clk_core, chain 6 on clk_smp
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max $core_port_delay $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_port_delay $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$sample_clock -max $sample_port_delay [get_ports {scan_in[6]}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$sample_clock -max $sample_port_delay [get_ports {scan_out[6]}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {scan_out[6]}]

# Scan controls, free in the flow only
if {$sdc_mode eq "flow"} {
    set test_inputs [get_ports {scan_en scan_mode}]
    set_input_delay {*}$core_clock -max $core_port_delay $test_inputs
    set_input_delay {*}$core_clock -min 0.0 $test_inputs
    set_input_delay {*}$sample_clock -max $sample_port_delay -add_delay $test_inputs
    set_input_delay {*}$sample_clock -min 0.0 -add_delay $test_inputs
    # The tester switches scan_en and scan_mode with both clocks stopped, so each
    # domain times them against its own clock only.
    set_false_path -from [get_clocks clk_core] -through $test_inputs -to [get_clocks clk_smp]
    set_false_path -from [get_clocks clk_smp] -through $test_inputs -to [get_clocks clk_core]
}

# ASYNCHRONOUS INPUTS
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reset_inputs [get_ports {rst_core_n rst_smp_n}]
set_input_delay -clock clk_core 0.0 $register_inputs
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_smp 0.0 [get_ports rst_smp_n]

# The host holds reg_we, reg_addr and reg_wdata from before reg_req rises until
# reg_ack rises, and reg_req enters through a synchronizer.
set_max_delay 7.0 -ignore_clock_latency -from $register_inputs
set_false_path -hold -from $register_inputs

# The resets are asynchronous inputs, and each enters its domains through a
# two-flop reset synchronizer.
set_max_delay 7.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS
set core_sync_stages [get_pins {u_ring_rd.u_write_gray_sync.stage1_q*/D u_ring_rd.u_overflow_sync.stage1_q*/D
    u_ring_rd.u_write_armed_sync.stage1_q*/D}]
set sample_sync_stages [get_pins {u_ring_wr.u_read_gray_sync.stage1_q*/D u_ring_wr.u_armed_sync.stage1_q*/D}]

# Gray pointers and level flags enter the other domain through two-flop
# synchronizers, so the first stage only needs a bound on skew across bits.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_smp] -to $core_sync_stages
set_false_path -hold -from [get_clocks clk_smp] -to $core_sync_stages
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to $sample_sync_stages
set_false_path -hold -from [get_clocks clk_core] -to $sample_sync_stages
