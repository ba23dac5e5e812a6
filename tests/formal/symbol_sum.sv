// Sum of symbol lane 0 as built and with product_valid stuck at 1, compared whenever the combiner takes it.
module symbol_sum_check (
    input         clk,
    input         rst_n,
    input         ring_rst_n,
    input         test_enable,
    input         hdr_valid,
    input  [4:0]  hdr_remote,
    input         ref_valid,
    input  [2:0]  ref_sym,
    input         ring_head_valid,
    input  [31:0] ring_head_data,
    input         ring_overflow,
    input         ring_armed,
    input         mod_8psk,
    input  [7:0]  mu_ff,
    input  [7:0]  mu_replica,
    input  [7:0]  mu_feedback,
    input  [11:0] burst_length,
    input  [7:0]  preamble_length,
    input  [14:0] preamble_seed,
    input         arm_pulse,
    input         init_pulse,
    input  [4:0]  init_remote,
    input  [3:0]  decision_in,
    input  [3:0]  decision_front,
    input  [77:0] error_replica,
    input  [77:0] error_feedback
);
    wire       lane_clock_enable;
    wire       bank_hold;
    wire       bank_read_enable;
    wire [8:0] bank_read_addr;
    wire       bank_write_enable;
    wire       bank_write_init;
    wire [8:0] bank_write_addr;
    wire       reference_shift;
    wire [2:0] reference_code;
    wire       decision_shift;
    wire       burst_start;
    wire [1:0] update_shift;
    wire       error_load;
    wire       sum_load;

    dfe_sequencer #(.TAPS(12), .ADDR_BITS(9), .B1_TAP(8), .DELAY_SLOTS(1)) u_sequencer (
        .clk(clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
        .hdr_valid(hdr_valid), .hdr_remote(hdr_remote), .hdr_ready(),
        .ref_valid(ref_valid), .ref_sym(ref_sym), .ref_ready(),
        .ring_head_valid(ring_head_valid), .ring_head_data(ring_head_data), .ring_overflow(ring_overflow),
        .ring_armed(ring_armed),
        .ring_pop(), .ring_flush(), .armed(),
        .mod_8psk(mod_8psk), .mu_ff(mu_ff), .mu_replica(mu_replica), .mu_feedback(mu_feedback),
        .burst_length(burst_length), .preamble_length(preamble_length), .preamble_seed(preamble_seed),
        .arm_pulse(arm_pulse), .init_pulse(init_pulse), .init_remote(init_remote),
        .halted(), .halting(), .busy(), .init_busy(), .burst_done(), .empty_slot(), .overflow_event(),
        .smp_reset_event(), .bank_hold(bank_hold), .lane_clock_enable(lane_clock_enable),
        .bank_read_enable(bank_read_enable), .bank_read_addr(bank_read_addr),
        .bank_write_enable(bank_write_enable), .bank_write_init(bank_write_init), .bank_write_addr(bank_write_addr),
        .sample_shift(), .sample_data(), .reference_shift(reference_shift), .reference_code(reference_code),
        .decision_shift(decision_shift), .decision_from_last(), .burst_start(burst_start),
        .update_shift(update_shift), .error_load(error_load), .sum_load(sum_load), .sum_preamble(),
        .sum_preamble_symbol(), .front_load(), .burst_mod_8psk(), .burst_mu_ff(),
        .burst_mu_replica(), .burst_mu_feedback()
    );

    // lane 0, replica taps a0 to a11
    wire [41:0] lane_sum;

    dfe_symbol_lane #(
        .TAPS(12), .ADDR_BITS(9), .TAP_SOURCE(12'h000), .TAP_CLASS(12'h000), .HOLDS_B1(0), .DELAY_SLOTS(1)
    ) u_lane (
        .clk(clk), .test_enable(test_enable), .clock_enable(lane_clock_enable), .hold(bank_hold),
        .read_enable(bank_read_enable), .read_addr(bank_read_addr),
        .write_enable(bank_write_enable), .write_init(bank_write_init), .write_addr(bank_write_addr),
        .reference_shift(reference_shift), .reference_in(reference_code), .reference_out(),
        .decision_shift(decision_shift), .decision_clear(burst_start), .decision_in(decision_in),
        .decision_front(decision_front), .decision_out(), .update_shift(update_shift),
        .error_load(error_load), .error_replica(error_replica), .error_feedback(error_feedback),
        .lane_sum(lane_sum), .b1_coefficient()
    );

    // The script connects these to the lane's gated clock and product stage after flattening.
    wire        lane_clk;
    wire [3:0]  product_tap;
    wire [17:0] product_i;
    wire [17:0] product_q;

    // mutant accumulator
    reg [20:0] mutant_i;
    reg [20:0] mutant_q;

    always @(posedge lane_clk)
        if (product_tap == 4'd0) begin
            mutant_i <= {{3{product_i[17]}}, product_i};
            mutant_q <= {{3{product_q[17]}}, product_q};
        end else begin
            mutant_i <= mutant_i + {{3{product_i[17]}}, product_i};
            mutant_q <= mutant_q + {{3{product_q[17]}}, product_q};
        end

    // clk edge every second step, start in reset
    reg clk_level = 1'b0;
    reg started   = 1'b0;

    always @($global_clock) begin
        clk_level <= !clk_level;
        started   <= 1'b1;
    end

    always @(*) begin
        assume (clk == clk_level);
        if (!started)
            assume (!rst_n && !ring_rst_n);
    end

    // a taken sum, and a later sum that the mutant changes
    reg sum_taken = 1'b0;

    always @(posedge clk)
        if (sum_load)
            sum_taken <= 1'b1;

    always @(*) begin
        cover (sum_load);
        cover (sum_taken && lane_sum != {mutant_q, mutant_i});
    end

    always @(*)
        if (sum_load)
            assert (lane_sum == {mutant_q, mutant_i});
endmodule

// The script cuts the bank out, so its read data is free in every cycle.
(* blackbox *)
module dfe_sram_2p #(
    parameter DEPTH     = 256,
    parameter ADDR_BITS = 8
) (
    input                  write_clk,
    input                  write_enable,
    input  [ADDR_BITS-1:0] write_addr,
    input  [31:0]          write_data,
    input                  read_clk,
    input                  read_enable,
    input  [ADDR_BITS-1:0] read_addr,
    output [31:0]          read_data
);
endmodule

// Latch model of the kit's clock gate cell, whose library Yosys cannot read.
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);
    reg enable;

    always @(*)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;
endmodule
