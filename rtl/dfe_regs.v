// Register port, configuration registers and status of the block.
module dfe_regs #(
    parameter LANES = 9
) (
    input             clk,
    input             rst_n,
    input             reg_req,
    input             reg_we,
    input      [5:0]  reg_addr,
    input      [15:0] reg_wdata,
    output reg        reg_ack,
    output reg [15:0] reg_rdata,
    output reg        mod_8psk,
    output reg [7:0]  mu_ff,
    output reg [7:0]  mu_replica,
    output reg [7:0]  mu_feedback,
    output reg [11:0] burst_length,
    output reg [7:0]  preamble_length,
    output reg [14:0] preamble_seed,
    output reg        arm_pulse,
    output reg        init_pulse,
    output reg [4:0]  init_remote,
    input             halted,
    input             init_busy,
    input             busy,
    input             overflow_event,
    input             smp_reset_event,
    input             burst_done,
    input             empty_slot
);

// ADDRESS MAP
localparam [5:0] ADDR_ID              = 6'h00;
localparam [5:0] ADDR_CONTROL         = 6'h01;
localparam [5:0] ADDR_ARM             = 6'h02;
localparam [5:0] ADDR_INIT            = 6'h03;
localparam [5:0] ADDR_STATUS          = 6'h04;
localparam [5:0] ADDR_MU_FF           = 6'h05;
localparam [5:0] ADDR_MU_REPLICA      = 6'h06;
localparam [5:0] ADDR_MU_FEEDBACK     = 6'h07;
localparam [5:0] ADDR_BURST_LENGTH    = 6'h08;
localparam [5:0] ADDR_PREAMBLE_LENGTH = 6'h09;
localparam [5:0] ADDR_PREAMBLE_SEED   = 6'h0A;
localparam [5:0] ADDR_BURST_COUNT     = 6'h0B;
localparam [5:0] ADDR_EMPTY_SLOTS     = 6'h0C;

localparam [15:0] ID_VALUE = 16'hDF00 + LANES[15:0];

// REQUEST SYNCHRONIZER
wire request;

dfe_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (request)
);

// ACCESS DECODE
// The host holds reg_we, reg_addr and reg_wdata from before reg_req rises,
// so they are stable by the time the synchronized request is seen.
wire access = request & ~reg_ack;
wire write_access = access & reg_we;

wire write_control         = write_access & (reg_addr == ADDR_CONTROL);
wire write_arm             = write_access & (reg_addr == ADDR_ARM);
wire write_init            = write_access & (reg_addr == ADDR_INIT);
wire write_status          = write_access & (reg_addr == ADDR_STATUS);
wire write_mu_ff           = write_access & (reg_addr == ADDR_MU_FF);
wire write_mu_replica      = write_access & (reg_addr == ADDR_MU_REPLICA);
wire write_mu_feedback     = write_access & (reg_addr == ADDR_MU_FEEDBACK);
wire write_burst_length    = write_access & (reg_addr == ADDR_BURST_LENGTH);
wire write_preamble_length = write_access & (reg_addr == ADDR_PREAMBLE_LENGTH);
wire write_preamble_seed   = write_access & (reg_addr == ADDR_PREAMBLE_SEED);
wire write_empty_slots     = write_access & (reg_addr == ADDR_EMPTY_SLOTS);

// CONFIGURATION
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        mod_8psk <= 1'b0;
        mu_ff <= 8'd0;
        mu_replica <= 8'd0;
        mu_feedback <= 8'd0;
        burst_length <= 12'd64;
        preamble_length <= 8'd0;
        preamble_seed <= 15'd1;
    end else begin
        if (write_control) begin
            mod_8psk <= reg_wdata[0];
        end
        if (write_mu_ff) begin
            mu_ff <= reg_wdata[7:0];
        end
        if (write_mu_replica) begin
            mu_replica <= reg_wdata[7:0];
        end
        if (write_mu_feedback) begin
            mu_feedback <= reg_wdata[7:0];
        end
        if (write_burst_length) begin
            burst_length <= reg_wdata[11:0];
        end
        if (write_preamble_length) begin
            preamble_length <= reg_wdata[7:0];
        end
        if (write_preamble_seed) begin
            preamble_seed <= reg_wdata[14:0];
        end
    end
end

// COMMANDS
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        arm_pulse <= 1'b0;
        init_pulse <= 1'b0;
        init_remote <= 5'd0;
    end else begin
        arm_pulse <= write_arm & reg_wdata[0];
        init_pulse <= write_init;
        if (write_init) begin
            init_remote <= reg_wdata[4:0];
        end
    end
end

// STATUS
// A status event in the cycle of a clearing write wins, so no event is lost.
reg overflow_sticky;
reg core_reset_sticky;
reg smp_reset_sticky;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        overflow_sticky <= 1'b0;
        core_reset_sticky <= 1'b1;
        smp_reset_sticky <= 1'b0;
    end else begin
        if (overflow_event) begin
            overflow_sticky <= 1'b1;
        end else if (write_status & reg_wdata[1]) begin
            overflow_sticky <= 1'b0;
        end
        if (write_status & reg_wdata[2]) begin
            core_reset_sticky <= 1'b0;
        end
        if (smp_reset_event) begin
            smp_reset_sticky <= 1'b1;
        end else if (write_status & reg_wdata[3]) begin
            smp_reset_sticky <= 1'b0;
        end
    end
end

wire [15:0] status = {10'd0, busy, init_busy, smp_reset_sticky, core_reset_sticky, overflow_sticky, halted};

// COUNTERS
reg [15:0] burst_count;
reg [15:0] empty_slots;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        burst_count <= 16'd0;
    end else if (burst_done) begin
        burst_count <= burst_count + 16'd1;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        empty_slots <= 16'd0;
    end else if (write_empty_slots) begin
        empty_slots <= {15'd0, empty_slot};
    end else if (empty_slot & (empty_slots != 16'hFFFF)) begin
        empty_slots <= empty_slots + 16'd1;
    end
end

// READ MUX
reg [15:0] read_value;

always @* begin
    case (reg_addr)
        ADDR_ID:              read_value = ID_VALUE;
        ADDR_CONTROL:         read_value = {15'd0, mod_8psk};
        ADDR_STATUS:          read_value = status;
        ADDR_MU_FF:           read_value = {8'd0, mu_ff};
        ADDR_MU_REPLICA:      read_value = {8'd0, mu_replica};
        ADDR_MU_FEEDBACK:     read_value = {8'd0, mu_feedback};
        ADDR_BURST_LENGTH:    read_value = {4'd0, burst_length};
        ADDR_PREAMBLE_LENGTH: read_value = {8'd0, preamble_length};
        ADDR_PREAMBLE_SEED:   read_value = {1'b0, preamble_seed};
        ADDR_BURST_COUNT:     read_value = burst_count;
        ADDR_EMPTY_SLOTS:     read_value = empty_slots;
        default:              read_value = 16'd0;
    endcase
end

// HANDSHAKE
// Every access loads reg_rdata with the addressed register as it was before
// the access, writes included.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        reg_ack <= 1'b0;
        reg_rdata <= 16'd0;
    end else if (access) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_value;
    end else if (!request) begin
        reg_ack <= 1'b0;
    end
end

endmodule
