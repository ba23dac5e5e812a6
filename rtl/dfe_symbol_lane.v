// Replica and feedback lane: coefficient bank, symbol segments, rotation product and LMS update.
module dfe_symbol_lane #(
    parameter TAPS       = 8,
    parameter ADDR_BITS  = 8,
    parameter TAP_SOURCE = 8'h00,                 // per tap: 1 decision line, 0 reference line
    parameter TAP_CLASS  = 8'h00,                 // per tap: 1 feedback error, 0 replica error
    parameter HOLDS_B1   = 0                      // the first decision tap is b1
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
    // A lane without taps of one source leaves that source's controls unused.
    /* verilator lint_off UNUSEDSIGNAL */
    input                  reference_shift,
    input  [2:0]           reference_in,
    output [2:0]           reference_out,
    input                  decision_shift,
    input                  decision_clear,
    input  [3:0]           decision_in,           // {valid, code}
    input  [3:0]           decision_front,        // b1 regressor of the slot two back, used with no shift since
    /* verilator lint_on UNUSEDSIGNAL */
    output [3:0]           decision_out,
    input  [1:0]           update_shift,          // live shifts since the slot whose error is applied
    input                  error_load,
    input  [77:0]          error_replica,         // {g, h, Q, I} of the scaled error
    input  [77:0]          error_feedback,
    output [41:0]          lane_sum,              // {Q, I}
    output [31:0]          b1_coefficient
);

    localparam TAP_BITS = ADDR_BITS - 5;

    function [24:0] scale_181;
        input [16:0] value;
        reg   [24:0] wide;
        begin
            wide      = {{8{value[16]}}, value};
            scale_181 = {wide[17:0], 7'd0} + {wide[19:0], 5'd0} + {wide[20:0], 4'd0} + {wide[22:0], 2'd0} + wide;
        end
    endfunction

    function integer decision_taps;
        input [TAPS-1:0] source;
        integer t;
        begin
            decision_taps = 0;
            for (t = 0; t < TAPS; t = t + 1)
                if (source[t])
                    decision_taps = decision_taps + 1;
        end
    endfunction

    // Position of a tap among the taps of its own source.
    function integer source_position;
        input integer tap;
        integer t;
        begin
            source_position = 0;
            for (t = 0; t < tap; t = t + 1)
                if (TAP_SOURCE[t] == TAP_SOURCE[tap])
                    source_position = source_position + 1;
        end
    endfunction

    function integer first_decision_tap;
        input [TAPS-1:0] source;
        integer t;
        begin
            first_decision_tap = TAPS;
            for (t = TAPS - 1; t >= 0; t = t - 1)
                if (source[t])
                    first_decision_tap = t;
        end
    endfunction

    localparam DECISION_TAPS     = decision_taps(TAP_SOURCE);
    localparam REFERENCE_TAPS    = TAPS - DECISION_TAPS;
    localparam REFERENCE_ENTRIES = REFERENCE_TAPS + 2;
    localparam DECISION_ENTRIES  = DECISION_TAPS + 2;
    localparam B1_TAP            = first_decision_tap(TAP_SOURCE);
    localparam [TAPS-1:0] EXCLUDE_MASK = (HOLDS_B1 != 0) ? ({{(TAPS-1){1'b0}}, 1'b1} << B1_TAP) : {TAPS{1'b0}};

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

    // SYMBOL SEGMENTS
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3*REFERENCE_ENTRIES-1:0] reference_entries;
    wire [4*DECISION_ENTRIES-1:0]  decision_entries;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        if (REFERENCE_TAPS > 0) begin : reference_line
            reg [3*REFERENCE_ENTRIES-1:0] line;

            always @(posedge gated_clk)
                if (reference_shift)
                    line <= {line[3*REFERENCE_ENTRIES-4:0], reference_in};

            assign reference_entries = line;
            assign reference_out     = line[3*REFERENCE_TAPS-1 -: 3];
        end else begin : reference_pass
            assign reference_entries = {REFERENCE_ENTRIES{3'b000}};
            assign reference_out     = reference_in;
        end

        if (DECISION_TAPS > 0 && HOLDS_B1 != 0) begin : decision_line_b1
            // The first entry is b1's regressor, which is not shifted in here.
            reg [4*DECISION_ENTRIES-5:0] line;

            always @(posedge gated_clk)
                if (decision_clear)
                    line <= {(4*DECISION_ENTRIES-4){1'b0}};
                else if (decision_shift)
                    line <= {line[4*DECISION_ENTRIES-9:0], decision_in};

            assign decision_entries = {line, decision_front};
            assign decision_out     = decision_entries[4*DECISION_TAPS-1 -: 4];
        end else if (DECISION_TAPS > 0) begin : decision_line
            reg [4*DECISION_ENTRIES-1:0] line;

            always @(posedge gated_clk)
                if (decision_clear)
                    line <= {(4*DECISION_ENTRIES){1'b0}};
                else if (decision_shift)
                    line <= {line[4*DECISION_ENTRIES-5:0], decision_in};

            assign decision_entries = line;
            assign decision_out     = line[4*DECISION_TAPS-1 -: 4];
        end else begin : decision_pass
            assign decision_entries = {DECISION_ENTRIES{4'b0000}};
            assign decision_out     = decision_in;
        end
    endgenerate

    // Regressor choices per tap: the forward one, and the update one at zero, one or two shifts.
    wire [4*TAPS-1:0]  forward_choices;
    wire [12*TAPS-1:0] update_choices;

    genvar t;
    generate
        for (t = 0; t < TAPS; t = t + 1) begin : tap
            localparam POSITION = source_position(t);

            if (TAP_SOURCE[t]) begin : decision
                assign forward_choices[4*t +: 4]  = decision_entries[4*POSITION +: 4];
                assign update_choices[12*t +: 12] = decision_entries[4*POSITION +: 12];
            end else begin : reference
                assign forward_choices[4*t +: 4]  = {1'b1, reference_entries[3*POSITION +: 3]};
                assign update_choices[12*t +: 12] = {1'b1, reference_entries[3*POSITION+6 +: 3],
                                                     1'b1, reference_entries[3*POSITION+3 +: 3],
                                                     1'b1, reference_entries[3*POSITION +: 3]};
            end
        end
    endgenerate

    reg [1:0] slot_update_shift;

    always @(posedge gated_clk)
        slot_update_shift <= update_shift;

    // OPERANDS
    // I - Q and I + Q for the 45-degree step are formed here, ahead of the constant multiply.
    wire [16:0] data_difference = {data_coefficient[15], data_coefficient[15:0]} - {data_coefficient[31], data_coefficient[31:16]};
    wire [16:0] data_total      = {data_coefficient[15], data_coefficient[15:0]} + {data_coefficient[31], data_coefficient[31:16]};

    reg                operand_valid;
    reg [TAP_BITS-1:0] operand_tap;
    reg [31:0]         operand_coefficient;
    reg [16:0]         operand_difference;
    reg [16:0]         operand_total;
    reg [3:0]          operand_forward;
    reg [3:0]          operand_update;

    always @(posedge gated_clk) begin
        operand_valid       <= data_valid;
        operand_tap         <= data_tap;
        operand_coefficient <= data_coefficient;
        operand_difference  <= data_difference;
        operand_total       <= data_total;
        operand_forward     <= forward_choices[4*data_tap +: 4] & {~EXCLUDE_MASK[data_tap], 3'b111};
        operand_update      <= update_choices[12*data_tap + 4*slot_update_shift +: 4];
    end

    // FORWARD ROTATION
    wire [15:0] coefficient_i = operand_coefficient[15:0];
    wire [15:0] coefficient_q = operand_coefficient[31:16];
    wire [2:0]  forward_code  = operand_forward[2:0];

    // The 45-degree step: (I - Q) * 181 and (I + Q) * 181, floored by 2^8, with 181 = 128 + 32 + 16 + 4 + 1.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] forward_h_scaled = scale_181(operand_difference);
    wire [24:0] forward_g_scaled = scale_181(operand_total);
    /* verilator lint_on UNUSEDSIGNAL */

    wire [16:0] forward_x = forward_code[0] ? forward_h_scaled[24:8] : {coefficient_i[15], coefficient_i};
    wire [16:0] forward_y = forward_code[0] ? forward_g_scaled[24:8] : {coefficient_q[15], coefficient_q};

    reg                rotated_valid;
    reg [TAP_BITS-1:0] rotated_tap;
    reg                rotated_keep;
    reg [16:0]         rotated_i;
    reg [16:0]         rotated_q;
    reg                rotated_negate_i;
    reg                rotated_negate_q;

    always @(posedge gated_clk) begin
        rotated_valid    <= operand_valid;
        rotated_tap      <= operand_tap;
        rotated_keep     <= operand_forward[3];
        rotated_i        <= forward_code[1] ? forward_y : forward_x;
        rotated_q        <= forward_code[1] ? forward_x : forward_y;
        rotated_negate_i <= forward_code[1] ^ forward_code[2];
        rotated_negate_q <= forward_code[2];
    end

    reg                product_valid;
    reg [TAP_BITS-1:0] product_tap;
    reg [17:0]         product_i;
    reg [17:0]         product_q;

    always @(posedge gated_clk) begin
        product_valid <= rotated_valid;
        product_tap   <= rotated_tap;
        if (!rotated_keep)
            product_i <= 18'd0;
        else if (rotated_negate_i)
            product_i <= 18'd0 - {rotated_i[16], rotated_i};
        else
            product_i <= {rotated_i[16], rotated_i};
        if (!rotated_keep)
            product_q <= 18'd0;
        else if (rotated_negate_q)
            product_q <= 18'd0 - {rotated_q[16], rotated_q};
        else
            product_q <= {rotated_q[16], rotated_q};
    end

    // ACCUMULATOR
    reg [20:0] sum_i;
    reg [20:0] sum_q;

    always @(posedge gated_clk)
        if (product_valid) begin
            if (product_tap == {TAP_BITS{1'b0}}) begin
                sum_i <= {{3{product_i[17]}}, product_i};
                sum_q <= {{3{product_q[17]}}, product_q};
            end else begin
                sum_i <= sum_i + {{3{product_i[17]}}, product_i};
                sum_q <= sum_q + {{3{product_q[17]}}, product_q};
            end
        end

    assign lane_sum = {sum_q, sum_i};

    // B1 COEFFICIENT
    generate
        if (HOLDS_B1 != 0) begin : b1_capture
            reg [31:0] coefficient;

            always @(posedge gated_clk)
                if (data_valid && data_tap == B1_TAP[TAP_BITS-1:0])
                    coefficient <= data_coefficient;

            assign b1_coefficient = coefficient;
        end else begin : b1_none
            assign b1_coefficient = 32'd0;
        end
    endgenerate

    // UPDATE
    // The rotated scaled errors arrive one cycle after the raw ones, so they are taken a cycle later.
    reg        error_load_late;
    reg [77:0] slot_error_replica;
    reg [77:0] slot_error_feedback;

    always @(posedge gated_clk) begin
        error_load_late <= error_load;
        if (error_load_late) begin
            slot_error_replica  <= error_replica;
            slot_error_feedback <= error_feedback;
        end
    end

    reg                update_valid;
    reg [TAP_BITS-1:0] update_tap;
    reg [2:0]          update_code;
    reg [31:0]         update_coefficient;

    always @(posedge gated_clk) begin
        update_valid       <= operand_update[3];
        update_tap         <= operand_tap;
        update_code        <= 3'd0 - operand_update[2:0];
        update_coefficient <= operand_coefficient;
    end

    wire [77:0] tap_error = TAP_CLASS[update_tap] ? slot_error_feedback : slot_error_replica;
    wire [19:0] error_i   = {tap_error[18], tap_error[18:0]};
    wire [19:0] error_q   = {tap_error[37], tap_error[37:19]};
    wire [19:0] error_h   = tap_error[57:38];
    wire [19:0] error_g   = tap_error[77:58];
    wire [19:0] error_x   = update_code[0] ? error_h : error_i;
    wire [19:0] error_y   = update_code[0] ? error_g : error_q;
    wire [19:0] turned_i  = update_code[1] ? error_y : error_x;
    wire [19:0] turned_q  = update_code[1] ? error_x : error_y;
    wire        negate_i  = update_code[1] ^ update_code[2];
    wire        negate_q  = update_code[2];

    // Rounded by 2^6 and floored by 2^7; the low bits only carry into the result.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] rounding_i = (negate_i ? 21'd0 - {turned_i[19], turned_i} : {turned_i[19], turned_i}) + 21'd64;
    wire [20:0] rounding_q = (negate_q ? 21'd0 - {turned_q[19], turned_q} : {turned_q[19], turned_q}) + 21'd64;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [13:0] update_i;
    reg [13:0] update_q;
    reg [31:0] rounded_coefficient;

    always @(posedge gated_clk) begin
        update_i            <= update_valid ? rounding_i[20:7] : 14'd0;
        update_q            <= update_valid ? rounding_q[20:7] : 14'd0;
        rounded_coefficient <= update_coefficient;
    end

    // SATURATING ADD
    wire [16:0] updated_i = {rounded_coefficient[15], rounded_coefficient[15:0]} + {{3{update_i[13]}}, update_i};
    wire [16:0] updated_q = {rounded_coefficient[31], rounded_coefficient[31:16]} + {{3{update_q[13]}}, update_q};
    wire [15:0] saturated_i = (updated_i[16] != updated_i[15]) ? {updated_i[16], {15{~updated_i[16]}}} : updated_i[15:0];
    wire [15:0] saturated_q = (updated_q[16] != updated_q[15]) ? {updated_q[16], {15{~updated_q[16]}}} : updated_q[15:0];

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
            bank_write_data   <= write_init ? 32'd0 : {saturated_q, saturated_i};
        end

endmodule
