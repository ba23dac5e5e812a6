// Replica and feedback lane: coefficient bank, symbol segments, rotation product and LMS update.
module dfe_symbol_lane #(
    parameter TAPS        = 12,
    parameter ADDR_BITS   = 9,
    parameter TAP_SOURCE  = 12'h000,              // per tap: 1 decision line, 0 reference line
    parameter TAP_CLASS   = 12'h000,              // per tap: 1 feedback error, 0 replica error
    parameter HOLDS_B1    = 0,                    // the first decision tap is b1
    parameter DELAY_SLOTS = 1                     // slots from a read to the write-back that applies its error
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
    // The one-slot schedule takes the scaled errors straight from the combiner's registers.
    /* verilator lint_off UNUSEDSIGNAL */
    input                  error_load,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [77:0]          error_replica,         // {g, h, Q, I} of the scaled error
    input  [77:0]          error_feedback,
    output [41:0]          lane_sum,              // {Q, I}
    output [31:0]          b1_coefficient
);

    localparam TAP_BITS = ADDR_BITS - 5;

    // With a one-slot delay the scaled error is ready five cycles after the operands of tap 0 of the
    // write-back slot, so the update operands of every tap are taken that much later.
    localparam UPDATE_HOLD = (DELAY_SLOTS == 1) ? 5 : 0;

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

    // UPDATE HOLD
    // The tap number and the coefficient of a read wait here for the scaled error.
    wire [TAP_BITS-1:0] update_tap;
    wire [31:0]         held_coefficient;
    reg  [31:0]         operand_coefficient;

    generate
        if (UPDATE_HOLD > 0) begin : update_line
            reg [TAP_BITS*UPDATE_HOLD-1:0] tap_line;
            reg [32*UPDATE_HOLD-1:0]       coefficient_line;
            integer                        stage;

            always @(posedge gated_clk) begin
                tap_line[TAP_BITS-1:0] <= data_tap;
                coefficient_line[31:0] <= operand_coefficient;
                for (stage = 1; stage < UPDATE_HOLD; stage = stage + 1) begin
                    tap_line[TAP_BITS*stage +: TAP_BITS] <= tap_line[TAP_BITS*(stage-1) +: TAP_BITS];
                    coefficient_line[32*stage +: 32]     <= coefficient_line[32*(stage-1) +: 32];
                end
            end

            assign update_tap       = tap_line[TAP_BITS*UPDATE_HOLD-1 -: TAP_BITS];
            assign held_coefficient = coefficient_line[32*UPDATE_HOLD-1 -: 32];
        end else begin : update_now
            assign update_tap       = data_tap;
            assign held_coefficient = operand_coefficient;
        end
    endgenerate

    // OPERANDS
    // I - Q and I + Q for the 45-degree step are formed here, ahead of the constant multiply.
    wire [16:0] data_difference = {data_coefficient[15], data_coefficient[15:0]} - {data_coefficient[31], data_coefficient[31:16]};
    wire [16:0] data_total      = {data_coefficient[15], data_coefficient[15:0]} + {data_coefficient[31], data_coefficient[31:16]};

    reg                operand_valid;
    reg [TAP_BITS-1:0] operand_tap;
    reg [16:0]         operand_difference;
    reg [16:0]         operand_total;
    reg [3:0]          operand_forward;
    reg [3:0]          operand_update;
    reg                operand_update_feedback;

    always @(posedge gated_clk) begin
        operand_valid           <= data_valid;
        operand_tap             <= data_tap;
        operand_coefficient     <= data_coefficient;
        operand_difference      <= data_difference;
        operand_total           <= data_total;
        operand_forward         <= forward_choices[4*data_tap +: 4] & {~EXCLUDE_MASK[data_tap], 3'b111};
        operand_update          <= update_choices[12*update_tap + 4*slot_update_shift +: 4];
        operand_update_feedback <= TAP_CLASS[update_tap];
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

    // SCALED ERRORS
    wire [77:0] slot_error_replica;
    wire [77:0] slot_error_feedback;

    generate
        if (DELAY_SLOTS == 2) begin : error_register
            // The rotated scaled errors arrive one cycle after the raw ones, so they are taken a cycle later.
            reg        error_load_late;
            reg [77:0] replica_held;
            reg [77:0] feedback_held;

            always @(posedge gated_clk) begin
                error_load_late <= error_load;
                if (error_load_late) begin
                    replica_held  <= error_replica;
                    feedback_held <= error_feedback;
                end
            end

            assign slot_error_replica  = replica_held;
            assign slot_error_feedback = feedback_held;
        end else begin : error_direct
            assign slot_error_replica  = error_replica;
            assign slot_error_feedback = error_feedback;
        end
    endgenerate

    // UPDATE
    reg        update_valid;
    reg        update_feedback;
    reg [2:0]  update_code;
    reg [31:0] update_coefficient;

    always @(posedge gated_clk) begin
        update_valid       <= operand_update[3];
        update_feedback    <= operand_update_feedback;
        update_code        <= 3'd0 - operand_update[2:0];
        update_coefficient <= held_coefficient;
    end

    wire [77:0] tap_error = update_feedback ? slot_error_feedback : slot_error_replica;
    wire [19:0] error_i   = {tap_error[18], tap_error[18:0]};
    wire [19:0] error_q   = {tap_error[37], tap_error[37:19]};
    wire [19:0] error_h   = tap_error[57:38];
    wire [19:0] error_g   = tap_error[77:58];
    wire [19:0] error_x   = update_code[0] ? error_h : error_i;
    wire [19:0] error_y   = update_code[0] ? error_g : error_q;
    wire [19:0] turned_i  = update_code[1] ? error_y : error_x;
    wire [19:0] turned_q  = update_code[1] ? error_x : error_y;
    wire        negate_i  = update_valid & (update_code[1] ^ update_code[2]);
    wire        negate_q  = update_valid & update_code[2];

    // An empty decision entry adds nothing, which leaves the coefficient as read.
    wire [19:0] term_i = turned_i & {20{update_valid}};
    wire [19:0] term_q = turned_q & {20{update_valid}};

    // SATURATING ADD
    // The coefficient enters at 2^7, so the negation, the rounding, the floor and the addition
    // share one carry chain. The low bits only carry into the result.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] updated_i = {update_coefficient[15], update_coefficient[15:0], 7'd0}
                          + {{4{term_i[19] ^ negate_i}}, term_i ^ {20{negate_i}}}
                          + {17'd0, 7'd64}
                          + {23'd0, negate_i};
    wire [23:0] updated_q = {update_coefficient[31], update_coefficient[31:16], 7'd0}
                          + {{4{term_q[19] ^ negate_q}}, term_q ^ {20{negate_q}}}
                          + {17'd0, 7'd64}
                          + {23'd0, negate_q};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] saturated_i = (updated_i[23] != updated_i[22]) ? {updated_i[23], {15{~updated_i[23]}}} : updated_i[22:7];
    wire [15:0] saturated_q = (updated_q[23] != updated_q[22]) ? {updated_q[23], {15{~updated_q[23]}}} : updated_q[22:7];

    // The two-slot schedule has a spare cycle before the write-back.
    wire [31:0] update_word;

    generate
        if (DELAY_SLOTS == 2) begin : word_register
            reg [31:0] word;

            always @(posedge gated_clk)
                word <= {saturated_q, saturated_i};

            assign update_word = word;
        end else begin : word_direct
            assign update_word = {saturated_q, saturated_i};
        end
    endgenerate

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
            bank_write_data   <= write_init ? 32'd0 : update_word;
        end

endmodule
