// Scan shift through every chain of a kowari_dfe gate netlist.
`timescale 1ns/1ps

module scan_shift_tb;

localparam CHAINS     = 7;
localparam EXTRA      = 256;                      // bits checked past the longest chain
localparam MAX_CYCLES = 32768;

reg         clk_core = 1'b0;
reg         clk_smp = 1'b0;
reg  [6:0]  scan_in = 7'd0;
wire [6:0]  scan_out;
wire        ref_ready;
wire        hdr_ready;
wire        out_valid;
wire [19:0] out_sym;
wire [2:0]  out_dec;
wire        reg_ack;
wire [15:0] reg_rdata;

// Shift mode with both resets released, so that scan mode holds no flop in reset
kowari_dfe dut (
    .clk_core   (clk_core),
    .clk_smp    (clk_smp),
    .rst_core_n (1'b1),
    .rst_smp_n  (1'b1),
    .smp_valid  (1'b0),
    .smp_data   (32'd0),
    .ref_valid  (1'b0),
    .ref_sym    (3'd0),
    .ref_ready  (ref_ready),
    .hdr_valid  (1'b0),
    .hdr_remote (5'd0),
    .hdr_ready  (hdr_ready),
    .out_valid  (out_valid),
    .out_sym    (out_sym),
    .out_dec    (out_dec),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (6'd0),
    .reg_wdata  (16'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
);

// CLOCKS
// Both clocks run at 40 ns in shift, in phase. Each chain holds flops of one
// clock only.
always #20 clk_core = ~clk_core;
always #20 clk_smp = ~clk_smp;

// CHAIN LENGTHS
integer length [0:CHAINS-1];
reg     inverted [0:CHAINS-1];
integer longest;
integer chain;
integer value;

initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length[chain] = 0;
        inverted[chain] = 1'b0;
    end
    if ($value$plusargs("length0=%d", value)) length[0] = value;
    if ($value$plusargs("length1=%d", value)) length[1] = value;
    if ($value$plusargs("length2=%d", value)) length[2] = value;
    if ($value$plusargs("length3=%d", value)) length[3] = value;
    if ($value$plusargs("length4=%d", value)) length[4] = value;
    if ($value$plusargs("length5=%d", value)) length[5] = value;
    if ($value$plusargs("length6=%d", value)) length[6] = value;
    if ($value$plusargs("inverted0=%d", value)) inverted[0] = value;
    if ($value$plusargs("inverted1=%d", value)) inverted[1] = value;
    if ($value$plusargs("inverted2=%d", value)) inverted[2] = value;
    if ($value$plusargs("inverted3=%d", value)) inverted[3] = value;
    if ($value$plusargs("inverted4=%d", value)) inverted[4] = value;
    if ($value$plusargs("inverted5=%d", value)) inverted[5] = value;
    if ($value$plusargs("inverted6=%d", value)) inverted[6] = value;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] < 1) begin
            $display("scan shift FAIL: no length for chain %0d", chain);
            $finish;
        end
        if (length[chain] > longest)
            longest = length[chain];
    end
    if (longest + EXTRA > MAX_CYCLES) begin
        $display("scan shift FAIL: chains longer than %0d", MAX_CYCLES - EXTRA);
        $finish;
    end
end

// SHIFT
// On each falling edge scan_out is compared first, then the next bits go onto
// scan_in. A bit driven in cycle k is taken at the rising edge that ends it, so
// it reaches scan_out in cycle k + length. Each chain gets runs of 1 to 16 equal
// bits, of random length. A repeating pattern would hide a length error of a
// multiple of its period, and single random bits doubled the run time.
reg [6:0] sent [0:MAX_CYCLES-1];
integer   checked [0:CHAINS-1];
integer   errors [0:CHAINS-1];
integer   cycle;
integer   failed;
integer   run [0:CHAINS-1];
integer   seed = 1;
reg       expected;

initial begin
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        checked[chain] = 0;
        errors[chain] = 0;
        run[chain] = chain;
    end

    // A few cycles to settle the clock gate latches
    repeat (4) @(negedge clk_core);

    for (cycle = 0; cycle < longest + EXTRA; cycle = cycle + 1) begin
        @(negedge clk_core);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (cycle >= length[chain]) begin
                expected = sent[cycle - length[chain]][chain] ^ inverted[chain];
                checked[chain] = checked[chain] + 1;
                if (scan_out[chain] !== expected) begin
                    if (errors[chain] == 0)
                        $display("scan shift: chain %0d first differs in cycle %0d, expected %b, saw %b",
                                 chain, cycle, expected, scan_out[chain]);
                    errors[chain] = errors[chain] + 1;
                end
            end
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (run[chain] == 0) begin
                scan_in[chain] = ~scan_in[chain];
                run[chain] = {$random(seed)} % 16;
            end else begin
                run[chain] = run[chain] - 1;
            end
        end
        sent[cycle] = scan_in;
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        $display("scan shift: chain %0d, %0d flops, %0d bits checked, %0d wrong",
                 chain, length[chain], checked[chain], errors[chain]);
        if (errors[chain] != 0)
            failed = failed + 1;
    end
    if (failed == 0)
        $display("scan shift PASS");
    else
        $display("scan shift FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
end

endmodule
