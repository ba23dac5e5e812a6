// Feedforward lane: coefficient bank, sample segment, forward product and LMS update.
module dfe_sample_lane #(
    parameter TAPS        = 12,
    parameter ADDR_BITS   = 9,
    parameter UNITY_TAP   = 12,                   // tap set to 16384 + j0 by an initialization, TAPS for none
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
    input                  sample_shift,
    input  [31:0]          sample_in,             // {older, newer} sample, each {Q, I}
    output [31:0]          sample_out,
    input  [1:0]           update_shift,          // live shifts since the slot whose error is applied
    // The one-slot schedule takes the scaled error straight from the combiner's register.
    /* verilator lint_off UNUSEDSIGNAL */
    input                  error_load,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [37:0]          error,                 // scaled error {Q, I}
    output [55:0]          lane_sum               // {Q, I}
);

    localparam TAP_BITS   = ADDR_BITS - 5;
    localparam INDEX_BITS = TAP_BITS + 1;
    localparam ENTRIES    = TAPS + 4;
    localparam [TAPS-1:0] UNITY_MASK = (UNITY_TAP < TAPS) ? ({{(TAPS-1){1'b0}}, 1'b1} << UNITY_TAP) : {TAPS{1'b0}};

    // With a one-slot delay the scaled error is ready five cycles after the operands of tap 0 of the
    // write-back slot, so the update operands of every tap are taken that much later.
    localparam UPDATE_HOLD = (DELAY_SLOTS == 1) ? 5 : 0;

    // Radix-4 Booth recoding of an 8-bit sample into four digits, each {negative, two, one},
    // from the bits {s[2j+1], s[2j], s[2j-1]}. It is made in the operand stage.
    function [11:0] booth_recode;
        input [7:0] sample;
        reg   [8:0] bits;
        integer     d;
        begin
            bits = {sample, 1'b0};
            for (d = 0; d < 4; d = d + 1) begin
                booth_recode[3*d]   = bits[2*d+1] ^ bits[2*d];
                booth_recode[3*d+1] = (bits[2*d+2] & ~bits[2*d+1] & ~bits[2*d]) | (~bits[2*d+2] & bits[2*d+1] & bits[2*d]);
                booth_recode[3*d+2] = bits[2*d+2] & ~(bits[2*d+1] & bits[2*d]);
            end
        end
    endfunction

    // A negative row is the ones' complement of its multiple; the missing one is added as a bit of its own.
    function [17:0] booth_row_16;
        input [15:0] value;
        input [2:0]  digit;
        input        flip;                        // negates the digit
        reg   [17:0] multiple;
        begin
            multiple     = digit[0] ? {{2{value[15]}}, value} : (digit[1] ? {value[15], value, 1'b0} : 18'd0);
            booth_row_16 = multiple ^ {18{digit[2] ^ flip}};
        end
    endfunction

    function [19:0] booth_row_19;
        input [18:0] value;
        input [2:0]  digit;
        input        flip;
        reg   [19:0] multiple;
        begin
            multiple     = digit[0] ? {value[18], value} : (digit[1] ? {value, 1'b0} : 20'd0);
            booth_row_19 = multiple ^ {20{digit[2] ^ flip}};
        end
    endfunction

    // Sign extension of a row, to the sum's width or two bits short of it for the row one digit up.
    function [20:0] extend_21;
        input [17:0] row;
        begin
            extend_21 = {{3{row[17]}}, row};
        end
    endfunction

    function [18:0] extend_19;
        input [17:0] row;
        begin
            extend_19 = {row[17], row};
        end
    endfunction

    function [23:0] extend_24;
        input [19:0] row;
        begin
            extend_24 = {{4{row[19]}}, row};
        end
    endfunction

    function [21:0] extend_22;
        input [19:0] row;
        begin
            extend_22 = {{2{row[19]}}, row};
        end
    endfunction

    // a * da +/- b * db over two Booth digits of each sample.
    function [20:0] booth_pair_16;
        input [15:0] a;
        input [5:0]  a_digits;
        input [15:0] b;
        input [5:0]  b_digits;
        input        b_flip;
        begin
            booth_pair_16 = extend_21(booth_row_16(a, a_digits[2:0], 1'b0))
                          + {extend_19(booth_row_16(a, a_digits[5:3], 1'b0)), 2'b00}
                          + extend_21(booth_row_16(b, b_digits[2:0], b_flip))
                          + {extend_19(booth_row_16(b, b_digits[5:3], b_flip)), 2'b00}
                          + {20'd0, a_digits[2]}
                          + {18'd0, a_digits[5], 2'b00}
                          + {20'd0, b_digits[2] ^ b_flip}
                          + {18'd0, b_digits[5] ^ b_flip, 2'b00};
        end
    endfunction

    function [23:0] booth_pair_19;
        input [18:0] a;
        input [5:0]  a_digits;
        input [18:0] b;
        input [5:0]  b_digits;
        input        b_flip;
        begin
            booth_pair_19 = extend_24(booth_row_19(a, a_digits[2:0], 1'b0))
                          + {extend_22(booth_row_19(a, a_digits[5:3], 1'b0)), 2'b00}
                          + extend_24(booth_row_19(b, b_digits[2:0], b_flip))
                          + {extend_22(booth_row_19(b, b_digits[5:3], b_flip)), 2'b00}
                          + {23'd0, a_digits[2]}
                          + {21'd0, a_digits[5], 2'b00}
                          + {23'd0, b_digits[2] ^ b_flip}
                          + {21'd0, b_digits[5] ^ b_flip, 2'b00};
        end
    endfunction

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

    wire [INDEX_BITS-1:0] forward_index = {1'b0, data_tap};
    wire [INDEX_BITS-1:0] update_index  = {1'b0, update_tap} + {{(INDEX_BITS-3){1'b0}}, slot_update_shift, 1'b0};

    wire [15:0] forward_sample = segment[16*forward_index +: 16];
    wire [15:0] update_sample  = segment[16*update_index +: 16];
    wire [11:0] forward_i_code = booth_recode(forward_sample[7:0]);
    wire [11:0] forward_q_code = booth_recode(forward_sample[15:8]);
    wire [11:0] update_i_code  = booth_recode(update_sample[7:0]);
    wire [11:0] update_q_code  = booth_recode(update_sample[15:8]);

    // OPERANDS
    reg                operand_valid;
    reg [TAP_BITS-1:0] operand_tap;
    reg [11:0]         operand_forward_i;
    reg [11:0]         operand_forward_q;
    reg [11:0]         operand_update_i;
    reg [11:0]         operand_update_q;

    always @(posedge gated_clk) begin
        operand_valid       <= data_valid;
        operand_tap         <= data_tap;
        operand_coefficient <= data_coefficient;
        operand_forward_i   <= forward_i_code;
        operand_forward_q   <= forward_q_code;
        operand_update_i    <= update_i_code;
        operand_update_q    <= update_q_code;
    end

    // The first product stage sums the low two Booth digits and the high two separately.
    wire [15:0] coefficient_i = operand_coefficient[15:0];
    wire [15:0] coefficient_q = operand_coefficient[31:16];

    // FORWARD PRODUCT
    wire [20:0] forward_i_high_sum = booth_pair_16(coefficient_i, operand_forward_i[11:6], coefficient_q, operand_forward_q[11:6], 1'b1);
    wire [20:0] forward_i_low_sum  = booth_pair_16(coefficient_i, operand_forward_i[5:0], coefficient_q, operand_forward_q[5:0], 1'b1);
    wire [20:0] forward_q_high_sum = booth_pair_16(coefficient_i, operand_forward_q[11:6], coefficient_q, operand_forward_i[11:6], 1'b0);
    wire [20:0] forward_q_low_sum  = booth_pair_16(coefficient_i, operand_forward_q[5:0], coefficient_q, operand_forward_i[5:0], 1'b0);

    reg                partial_valid;
    reg [TAP_BITS-1:0] partial_tap;
    reg [20:0]         forward_i_high_part;
    reg [20:0]         forward_i_low_part;
    reg [20:0]         forward_q_high_part;
    reg [20:0]         forward_q_low_part;

    always @(posedge gated_clk) begin
        partial_valid       <= operand_valid;
        partial_tap         <= operand_tap;
        forward_i_high_part <= forward_i_high_sum;
        forward_i_low_part  <= forward_i_low_sum;
        forward_q_high_part <= forward_q_high_sum;
        forward_q_low_part  <= forward_q_low_sum;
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

    // SCALED ERROR
    wire [37:0] slot_error;

    generate
        if (DELAY_SLOTS == 2) begin : error_register
            reg [37:0] error_held;

            always @(posedge gated_clk)
                if (error_load)
                    error_held <= error;

            assign slot_error = error_held;
        end else begin : error_direct
            assign slot_error = error;
        end
    endgenerate

    wire [18:0] error_i = slot_error[18:0];
    wire [18:0] error_q = slot_error[37:19];

    // UPDATE PRODUCT
    wire [23:0] update_i_high_sum = booth_pair_19(error_i, operand_update_i[11:6], error_q, operand_update_q[11:6], 1'b0);
    wire [23:0] update_i_low_sum  = booth_pair_19(error_i, operand_update_i[5:0], error_q, operand_update_q[5:0], 1'b0);
    wire [23:0] update_q_high_sum = booth_pair_19(error_q, operand_update_i[11:6], error_i, operand_update_q[11:6], 1'b1);
    wire [23:0] update_q_low_sum  = booth_pair_19(error_q, operand_update_i[5:0], error_i, operand_update_q[5:0], 1'b1);

    reg [23:0] update_i_high_part;
    reg [23:0] update_i_low_part;
    reg [23:0] update_q_high_part;
    reg [23:0] update_q_low_part;
    reg [31:0] update_coefficient;

    always @(posedge gated_clk) begin
        update_i_high_part <= update_i_high_sum;
        update_i_low_part  <= update_i_low_sum;
        update_q_high_part <= update_q_high_sum;
        update_q_low_part  <= update_q_low_sum;
        update_coefficient <= held_coefficient;
    end

    // SATURATING ADD
    // The coefficient enters the product's final sum at 2^13, so the rounding, the floor and the
    // addition share one carry chain. The low bits only carry into the result.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [29:0] updated_i = {update_coefficient[15], update_coefficient[15:0], 13'd0}
                          + {{2{update_i_high_part[23]}}, update_i_high_part, 4'd0}
                          + {{6{update_i_low_part[23]}}, update_i_low_part}
                          + 30'd4096;
    wire [29:0] updated_q = {update_coefficient[31], update_coefficient[31:16], 13'd0}
                          + {{2{update_q_high_part[23]}}, update_q_high_part, 4'd0}
                          + {{6{update_q_low_part[23]}}, update_q_low_part}
                          + 30'd4096;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] saturated_i = (updated_i[29] != updated_i[28]) ? {updated_i[29], {15{~updated_i[29]}}} : updated_i[28:13];
    wire [15:0] saturated_q = (updated_q[29] != updated_q[28]) ? {updated_q[29], {15{~updated_q[29]}}} : updated_q[28:13];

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
            bank_write_data   <= write_init ? init_word : update_word;
        end

endmodule
