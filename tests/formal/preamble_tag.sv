// The combiner's preamble flag and symbol, loaded on sum_load (as built) and on its
// inverse (mutant), compared in every cycle that uses them (the slicer step).
module preamble_tag_check (
    input         clk,
    input         rst_n,
    input         ring_rst_n,
    input         hdr_valid,
    input  [4:0]  hdr_remote,
    input         ref_valid,
    input  [2:0]  ref_sym,
    input         ring_head_valid,
    input  [31:0] ring_head_data,
    input         ring_overflow,
    input         ring_armed,
    input         mod_8psk,
    input  [11:0] burst_length,
    input  [7:0]  preamble_length,
    input  [14:0] preamble_seed,
    input         arm_pulse,
    input         init_pulse,
    input  [4:0]  init_remote
);
    wire       sum_load;
    wire       sum_preamble;
    wire [2:0] sum_preamble_symbol;
    wire       halted;

    dfe_sequencer #(.TAPS(12), .ADDR_BITS(9), .B1_TAP(8), .DELAY_SLOTS(1)) u_sequencer (
        .clk(clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
        .hdr_valid(hdr_valid), .hdr_remote(hdr_remote), .hdr_ready(),
        .ref_valid(ref_valid), .ref_sym(ref_sym), .ref_ready(),
        .ring_head_valid(ring_head_valid), .ring_head_data(ring_head_data), .ring_overflow(ring_overflow),
        .ring_armed(ring_armed),
        .ring_pop(), .ring_flush(), .armed(),
        .mod_8psk(mod_8psk), .mu_ff(8'd0), .mu_replica(8'd0), .mu_feedback(8'd0),
        .burst_length(burst_length), .preamble_length(preamble_length), .preamble_seed(preamble_seed),
        .arm_pulse(arm_pulse), .init_pulse(init_pulse), .init_remote(init_remote),
        .halted(halted), .busy(), .init_busy(), .burst_done(), .empty_slot(), .overflow_event(),
        .smp_reset_event(), .bank_hold(), .lane_clock_enable(), .bank_read_enable(), .bank_read_addr(),
        .bank_write_enable(), .bank_write_init(), .bank_write_addr(), .sample_shift(), .sample_data(),
        .reference_shift(), .reference_code(), .decision_shift(), .decision_from_last(), .burst_start(),
        .update_shift(), .error_load(), .sum_load(sum_load), .sum_preamble(sum_preamble),
        .sum_preamble_symbol(sum_preamble_symbol), .front_load(), .burst_mod_8psk(), .burst_mu_ff(),
        .burst_mu_replica(), .burst_mu_feedback()
    );

    // combiner registers as built (terms_direct: terms_valid = sum_load)
    reg       built_preamble, mutant_preamble;
    reg [2:0] built_symbol, mutant_symbol;
    reg       sum_valid;

    always @(posedge clk) begin
        if (sum_load) begin
            built_preamble <= sum_preamble;
            built_symbol   <= sum_preamble_symbol;
        end
        if (!sum_load) begin
            mutant_preamble <= sum_preamble;
            mutant_symbol   <= sum_preamble_symbol;
        end
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) sum_valid <= 1'b0;
        else        sum_valid <= sum_load & ~halted;

    wire step = sum_valid & ~halted;

    // start in reset
    reg started = 1'b0;
    always @(posedge clk) started <= 1'b1;
    always @(*) if (!started) assume (!rst_n && !ring_rst_n);

    // a slicer step with the preamble flag set is reachable
    always @(*) cover (step && built_preamble);
    always @(*) cover (step && !built_preamble && started);

    always @(*) begin
        if (step) begin
            assert (built_preamble == mutant_preamble);
            assert (built_symbol == mutant_symbol);
        end
    end
endmodule
