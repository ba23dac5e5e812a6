// Four-state check that no control output of kowari_dfe is unknown after reset.
`timescale 1ns/1ps

module four_state_tb;

localparam BURST_LENGTH  = 4;
localparam PAIRS         = BURST_LENGTH + 12;
localparam REFERENCES    = BURST_LENGTH + 31;
localparam TIMEOUT_NS    = 20000;
localparam REGISTER_WAIT = 512;

localparam [5:0] ADDR_ID           = 6'h00;
localparam [5:0] ADDR_ARM          = 6'h02;
localparam [5:0] ADDR_INIT         = 6'h03;
localparam [5:0] ADDR_STATUS       = 6'h04;
localparam [5:0] ADDR_BURST_LENGTH = 6'h08;
localparam [5:0] ADDR_BURST_COUNT  = 6'h0B;

reg         clk_core = 1'b0;
reg         clk_smp = 1'b0;
reg         rst_core_n = 1'b0;
reg         rst_smp_n = 1'b0;
reg         smp_valid = 1'b0;
reg  [31:0] smp_data = 32'd0;
reg         ref_valid = 1'b0;
reg  [2:0]  ref_sym = 3'd0;
wire        ref_ready;
reg         hdr_valid = 1'b0;
reg  [4:0]  hdr_remote = 5'd0;
wire        hdr_ready;
wire        out_valid;
wire [19:0] out_sym;
wire [2:0]  out_dec;
reg         reg_req = 1'b0;
reg         reg_we = 1'b0;
reg  [5:0]  reg_addr = 6'd0;
reg  [15:0] reg_wdata = 16'd0;
wire        reg_ack;
wire [15:0] reg_rdata;
reg         scan_en = 1'b0;
reg         scan_mode = 1'b0;
reg  [6:0]  scan_in = 7'd0;
wire [6:0]  scan_out;

kowari_dfe dut (
    .clk_core   (clk_core),
    .clk_smp    (clk_smp),
    .rst_core_n (rst_core_n),
    .rst_smp_n  (rst_smp_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .ref_valid  (ref_valid),
    .ref_sym    (ref_sym),
    .ref_ready  (ref_ready),
    .hdr_valid  (hdr_valid),
    .hdr_remote (hdr_remote),
    .hdr_ready  (hdr_ready),
    .out_valid  (out_valid),
    .out_sym    (out_sym),
    .out_dec    (out_dec),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
);

// CLOCKS
// clk_core runs at 8.510 ns, the 1 ps grid's nearest to 8.5106 ns. clk_smp is
// offset by 3.101 ns so that no edge of one meets an edge of the other.
always #4.255 clk_core = ~clk_core;

initial begin
    #3.101;
    forever #12.5 clk_smp = ~clk_smp;
end

integer cycle = 0;

always @(posedge clk_core) cycle <= cycle + 1;

// RESULT
task fail;
    input [8*40-1:0] message;
    begin
        $display("four-state FAIL: %0s at %0t ps, clk_core cycle %0d", message, $realtime, cycle);
        $finish;
    end
endtask

initial begin
    #TIMEOUT_NS;
    fail("time-out");
end

// CONTROL OUTPUT MONITOR
// Outputs are sampled mid-cycle, on falling clk_core edges, from the fourth
// core cycle of the reset on.
reg monitor_on = 1'b0;
reg read_done = 1'b0;
reg output_seen = 1'b0;
integer outputs = 0;

always @(negedge clk_core) begin
    if (monitor_on) begin
        if (^out_valid === 1'bx)
            fail("out_valid unknown");
        if (^ref_ready === 1'bx)
            fail("ref_ready unknown");
        if (^hdr_ready === 1'bx)
            fail("hdr_ready unknown");
        if (^reg_ack === 1'bx)
            fail("reg_ack unknown");
        if (read_done && ^reg_rdata === 1'bx)
            fail("reg_rdata unknown");
        if (out_valid)
            output_seen = 1'b1;
        if (output_seen && ^out_dec === 1'bx)
            fail("out_dec unknown");
        if (output_seen && ^out_sym === 1'bx)
            fail("out_sym unknown");
        if (out_valid)
            outputs = outputs + 1;
    end
end

// REGISTER HOST
reg [15:0] read_value;

task register_access;
    input        write;
    input [5:0]  addr;
    input [15:0] wdata;
    integer waited;
    begin
        @(negedge clk_core);
        reg_we = write;
        reg_addr = addr;
        reg_wdata = wdata;
        @(negedge clk_core);
        reg_req = 1'b1;
        waited = 0;
        while (reg_ack !== 1'b1) begin
            @(negedge clk_core);
            waited = waited + 1;
            if (waited > REGISTER_WAIT)
                fail("no reg_ack");
        end
        read_value = reg_rdata;
        if (!write)
            read_done = 1'b1;
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0) begin
            @(negedge clk_core);
            waited = waited + 1;
            if (waited > REGISTER_WAIT)
                fail("reg_ack stuck high");
        end
    end
endtask

task register_read;
    input [5:0] addr;
    begin
        register_access(1'b0, addr, 16'h0000);
        if (^read_value === 1'bx)
            fail("register read unknown");
        $display("four-state: register %02h reads %04h", addr, read_value);
    end
endtask

// STREAMS
// Valid is raised on a falling edge, and a transfer is due at the next rising
// edge when ready is high at the falling edge, since ready comes from a flop.
integer smp_edges = 0;
integer arm_edge = -1;
integer ref_seed = 1;
integer pair_seed = 2;

always @(posedge clk_smp) smp_edges <= smp_edges + 1;

task send_header;
    input [4:0] remote;
    begin
        @(negedge clk_core);
        hdr_valid = 1'b1;
        hdr_remote = remote;
        while (hdr_ready !== 1'b1)
            @(negedge clk_core);
        @(negedge clk_core);
        hdr_valid = 1'b0;
    end
endtask

task send_references;
    integer count;
    begin
        for (count = 0; count < REFERENCES; count = count + 1) begin
            @(negedge clk_core);
            ref_valid = 1'b1;
            ref_sym = $random(ref_seed);
            while (ref_ready !== 1'b1)
                @(negedge clk_core);
        end
        @(negedge clk_core);
        ref_valid = 1'b0;
    end
endtask

// The ring takes pairs from the fourth clk_smp edge after the ARM
// acknowledgement, so the first pair goes out on the fifth.
task send_pairs;
    integer count;
    begin
        while (smp_edges < arm_edge + 5)
            @(negedge clk_smp);
        for (count = 0; count < PAIRS; count = count + 1) begin
            smp_valid = 1'b1;
            smp_data = $random(pair_seed);
            @(negedge clk_smp);
        end
        smp_valid = 1'b0;
    end
endtask

// SEQUENCE
integer waited;

initial begin
    repeat (4) @(negedge clk_core);
    monitor_on = 1'b1;

    // Resets
    repeat (4) @(negedge clk_smp);
    rst_smp_n = 1'b1;
    #70;
    @(negedge clk_core);
    rst_core_n = 1'b1;

    // Registers after reset
    register_read(ADDR_ID);
    if (read_value[15:4] !== 12'hDF0)
        fail("ID is not DF0x");
    register_read(ADDR_STATUS);
    if (read_value[0] !== 1'b1)
        fail("STATUS does not show HALTED");

    // Initialization and arming
    register_access(1'b1, ADDR_BURST_LENGTH, BURST_LENGTH);
    register_access(1'b1, ADDR_INIT, 16'd3);
    register_access(1'b1, ADDR_ARM, 16'd1);
    arm_edge = smp_edges;

    // Burst
    fork
        send_header(5'd3);
        send_references;
        send_pairs;
    join

    waited = 0;
    while (outputs < BURST_LENGTH) begin
        @(negedge clk_core);
        waited = waited + 1;
        if (waited > 2000)
            fail("burst gave too few outputs");
    end
    repeat (64) @(negedge clk_core);
    if (outputs != BURST_LENGTH)
        fail("burst gave too many outputs");

    register_read(ADDR_STATUS);
    register_read(ADDR_BURST_COUNT);
    if (read_value !== 16'd1)
        fail("BURST_COUNT is not 1");

    $display("four-state: %0d outputs, last out_sym %05h out_dec %0d", outputs, out_sym, out_dec);
    $display("four-state PASS");
    $finish;
end

endmodule
