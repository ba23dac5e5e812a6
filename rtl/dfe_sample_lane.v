// Feedforward lane: coefficient bank, sample segment, forward product and LMS update.
module dfe_sample_lane #(
    parameter TAPS      = 8,
    parameter ADDR_BITS = 8,
    parameter UNITY_TAP = 8                       // tap set to 16384 + j0 by an initialization, TAPS for none
) (
    input                  clk,
    input                  test_enable,
    input                  clock_enable,
    input                  hold,                  // synchronous clear of the bank port flops
    input                  read_enable,
    input  [ADDR_BITS-1:0] read_addr,
    input                  write_enable,
    input                  write_init,
    input  [ADDR_BITS-1:0] write_addr,
    input                  sample_shift,
    input  [31:0]          sample_in,             // {older, newer} sample, each {Q, I}
    output [31:0]          sample_out,
    input  [1:0]           update_shift,          // live shifts since the slot whose error is applied
    input                  error_load,
    input  [37:0]          error,                 // scaled error {Q, I}
    output [55:0]          lane_sum               // {Q, I}
);

    localparam TAP_BITS   = ADDR_BITS - 5;
    localparam INDEX_BITS = TAP_BITS + 1;
    localparam ENTRIES    = TAPS + 4;
    localparam [TAPS-1:0] UNITY_MASK = (UNITY_TAP < TAPS) ? ({{(TAPS-1){1'b0}}, 1'b1} << UNITY_TAP) : {TAPS{1'b0}};

    wire        gated_clk;
    wire [31:0] read_data;

    reg                 bank_read_enable;
    reg [ADDR_BITS-1:0] bank_read_addr;
    reg                 bank_write_enable;
    reg [ADDR_BITS-1:0] bank_write_addr;
    reg [31:0]          bank_write_data;

    // CLOCK GATE AND BANK
    dfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    dfe_sram_2p #(
        .DEPTH     (1 << ADDR_BITS),
        .ADDR_BITS (ADDR_BITS)
    ) u_bank (
        .write_clk    (gated_clk),
        .write_enable (bank_write_enable),
        .write_addr   (bank_write_addr),
        .write_data   (bank_write_data),
        .read_clk     (gated_clk),
        .read_enable  (bank_read_enable),
        .read_addr    (bank_read_addr),
        .read_data    (read_data)
    );

    // READ DATA
    reg                fetch_valid;
    reg [TAP_BITS-1:0] fetch_tap;
    reg                data_valid;
    reg [TAP_BITS-1:0] data_tap;
    reg [31:0]         data_coefficient;

    always @(posedge gated_clk) begin
        fetch_valid      <= bank_read_enable;
        fetch_tap        <= bank_read_addr[TAP_BITS-1:0];
        data_valid       <= fetch_valid;
        data_tap         <= fetch_tap;
        data_coefficient <= read_data;
    end

    // SAMPLE SEGMENT
    reg [16*ENTRIES-1:0] segment;
    reg [1:0]            slot_update_shift;

    always @(posedge gated_clk) begin
        if (sample_shift)
            segment <= {segment[16*ENTRIES-33:0], sample_in};
        slot_update_shift <= update_shift;
    end

    assign sample_out = segment[16*TAPS-1:16*TAPS-32];

    wire [INDEX_BITS-1:0] forward_index = {1'b0, data_tap};
    wire [INDEX_BITS-1:0] update_index  = forward_index + {{(INDEX_BITS-3){1'b0}}, slot_update_shift, 1'b0};

    // OPERANDS
    reg                operand_valid;
    reg [TAP_BITS-1:0] operand_tap;
    reg [31:0]         operand_coefficient;
    reg [15:0]         operand_forward;
    reg [15:0]         operand_update;

    always @(posedge gated_clk) begin
        operand_valid       <= data_valid;
        operand_tap         <= data_tap;
        operand_coefficient <= data_coefficient;
        operand_forward     <= segment[16*forward_index +: 16];
        operand_update      <= segment[16*update_index +: 16];
    end

    // Samples are split into a signed high nibble and an unsigned low nibble,
    // so that each product stage is a 4-bit multiply.
    wire signed [15:0] coefficient_i  = operand_coefficient[15:0];
    wire signed [15:0] coefficient_q  = operand_coefficient[31:16];
    wire signed [3:0]  forward_i_high = operand_forward[7:4];
    wire signed [4:0]  forward_i_low  = {1'b0, operand_forward[3:0]};
    wire signed [3:0]  forward_q_high = operand_forward[15:12];
    wire signed [4:0]  forward_q_low  = {1'b0, operand_forward[11:8]};
    wire signed [3:0]  update_i_high  = operand_update[7:4];
    wire signed [4:0]  update_i_low   = {1'b0, operand_update[3:0]};
    wire signed [3:0]  update_q_high  = operand_update[15:12];
    wire signed [4:0]  update_q_low   = {1'b0, operand_update[11:8]};

    reg         [37:0] slot_error;
    wire signed [18:0] error_i = slot_error[18:0];
    wire signed [18:0] error_q = slot_error[37:19];

    always @(posedge gated_clk)
        if (error_load)
            slot_error <= error;

    // FORWARD PRODUCT
    reg                    partial_valid;
    reg [TAP_BITS-1:0]     partial_tap;
    reg signed [20:0]      forward_i_high_part;
    reg signed [20:0]      forward_i_low_part;
    reg signed [20:0]      forward_q_high_part;
    reg signed [20:0]      forward_q_low_part;

    always @(posedge gated_clk) begin
        partial_valid       <= operand_valid;
        partial_tap         <= operand_tap;
        forward_i_high_part <= coefficient_i * forward_i_high - coefficient_q * forward_q_high;
        forward_i_low_part  <= coefficient_i * forward_i_low - coefficient_q * forward_q_low;
        forward_q_high_part <= coefficient_i * forward_q_high + coefficient_q * forward_i_high;
        forward_q_low_part  <= coefficient_i * forward_q_low + coefficient_q * forward_i_low;
    end

    reg                product_valid;
    reg [TAP_BITS-1:0] product_tap;
    reg [24:0]         product_i;
    reg [24:0]         product_q;

    always @(posedge gated_clk) begin
        product_valid <= partial_valid;
        product_tap   <= partial_tap;
        product_i     <= {forward_i_high_part, 4'd0} + {{4{forward_i_low_part[20]}}, forward_i_low_part};
        product_q     <= {forward_q_high_part, 4'd0} + {{4{forward_q_low_part[20]}}, forward_q_low_part};
    end

    // ACCUMULATOR
    reg [27:0] sum_i;
    reg [27:0] sum_q;

    always @(posedge gated_clk)
        if (product_valid) begin
            if (product_tap == {TAP_BITS{1'b0}}) begin
                sum_i <= {{3{product_i[24]}}, product_i};
                sum_q <= {{3{product_q[24]}}, product_q};
            end else begin
                sum_i <= sum_i + {{3{product_i[24]}}, product_i};
                sum_q <= sum_q + {{3{product_q[24]}}, product_q};
            end
        end

    assign lane_sum = {sum_q, sum_i};

    // UPDATE PRODUCT
    reg signed [23:0] update_i_high_part;
    reg signed [23:0] update_i_low_part;
    reg signed [23:0] update_q_high_part;
    reg signed [23:0] update_q_low_part;
    reg        [31:0] partial_coefficient;

    always @(posedge gated_clk) begin
        update_i_high_part  <= error_i * update_i_high + error_q * update_q_high;
        update_i_low_part   <= error_i * update_i_low + error_q * update_q_low;
        update_q_high_part  <= error_q * update_i_high - error_i * update_q_high;
        update_q_low_part   <= error_q * update_i_low - error_i * update_q_low;
        partial_coefficient <= operand_coefficient;
    end

    // Rounded by 2^12 and floored by 2^13; the low bits only carry into the result.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] update_i_rounding = {update_i_high_part, 4'd0} + {{4{update_i_low_part[23]}}, update_i_low_part} + 28'd4096;
    wire [27:0] update_q_rounding = {update_q_high_part, 4'd0} + {{4{update_q_low_part[23]}}, update_q_low_part} + 28'd4096;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [14:0] update_i;
    reg [14:0] update_q;
    reg [31:0] product_coefficient;

    always @(posedge gated_clk) begin
        update_i            <= update_i_rounding[27:13];
        update_q            <= update_q_rounding[27:13];
        product_coefficient <= partial_coefficient;
    end

    // SATURATING ADD
    wire [16:0] updated_i = {product_coefficient[15], product_coefficient[15:0]} + {{2{update_i[14]}}, update_i};
    wire [16:0] updated_q = {product_coefficient[31], product_coefficient[31:16]} + {{2{update_q[14]}}, update_q};
    wire [15:0] saturated_i = (updated_i[16] != updated_i[15]) ? {updated_i[16], {15{~updated_i[16]}}} : updated_i[15:0];
    wire [15:0] saturated_q = (updated_q[16] != updated_q[15]) ? {updated_q[16], {15{~updated_q[16]}}} : updated_q[15:0];

    wire [31:0] init_word = UNITY_MASK[write_addr[TAP_BITS-1:0]] ? 32'h0000_4000 : 32'd0;

    // BANK PORTS
    always @(posedge gated_clk)
        if (hold) begin
            bank_read_enable  <= 1'b0;
            bank_read_addr    <= {ADDR_BITS{1'b0}};
            bank_write_enable <= 1'b0;
            bank_write_addr   <= {ADDR_BITS{1'b0}};
            bank_write_data   <= 32'd0;
        end else begin
            bank_read_enable  <= read_enable;
            bank_read_addr    <= read_addr;
            bank_write_enable <= write_enable;
            bank_write_addr   <= write_addr;
            bank_write_data   <= write_init ? init_word : {saturated_q, saturated_i};
        end

endmodule
