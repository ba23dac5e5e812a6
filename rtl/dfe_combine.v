// Lane sum combiner, b1 term, slicer, error and scaled error distribution.
module dfe_combine #(
    parameter SAMPLE_LANES = 2,
    parameter SYMBOL_LANES = 4,
    parameter DELAY_SLOTS  = 1                         // 2: registers at both ends of each spine hop
) (
    input                         clk,
    input                         rst_n,
    input                         output_rst_n,        // ring reset, so that either reset stops the outputs at once
    input                         halted,
    // The bits below the alignment shifts are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [56*SAMPLE_LANES-1:0]  sample_sums,
    input  [42*SYMBOL_LANES-1:0]  symbol_sums,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [31:0]                 b1_coefficient,
    input                         sum_load,
    input                         sum_preamble,
    input  [2:0]                  sum_preamble_symbol,
    input                         front_load,
    input                         burst_start,
    input                         decision_from_last,
    input                         mod_8psk,
    input  [7:0]                  mu_ff,
    input  [7:0]                  mu_replica,
    input  [7:0]                  mu_feedback,
    output [3:0]                  decision_in,
    output [3:0]                  decision_front,
    output [37:0]                 error_ff,
    output [77:0]                 error_replica,
    output [77:0]                 error_feedback,
    output reg                    out_valid,
    output reg [19:0]             out_sym,
    output reg [2:0]              out_dec
);

    // Symbol point {Q, I} at unity 256.
    function [19:0] point;
        input [2:0] code;
        begin
            case (code)
                3'd0:    point = {10'sd0, 10'sd256};
                3'd1:    point = {10'sd181, 10'sd181};
                3'd2:    point = {10'sd256, 10'sd0};
                3'd3:    point = {10'sd181, -10'sd181};
                3'd4:    point = {10'sd0, -10'sd256};
                3'd5:    point = {-10'sd181, -10'sd181};
                3'd6:    point = {-10'sd256, 10'sd0};
                default: point = {-10'sd181, 10'sd181};
            endcase
        end
    endfunction

    // Constant multiples written as shifted sums, 181 = 128 + 32 + 16 + 4 + 1 and 106 = 64 + 32 + 8 + 2.
    function [24:0] scale_181_front;
        input [16:0] value;
        reg   [24:0] wide;
        begin
            wide            = {{8{value[16]}}, value};
            scale_181_front = {wide[17:0], 7'd0} + {wide[19:0], 5'd0} + {wide[20:0], 4'd0} + {wide[22:0], 2'd0} + wide;
        end
    endfunction

    function [27:0] scale_181_error;
        input [19:0] value;
        reg   [27:0] wide;
        begin
            wide            = {{8{value[19]}}, value};
            scale_181_error = {wide[20:0], 7'd0} + {wide[22:0], 5'd0} + {wide[23:0], 4'd0} + {wide[25:0], 2'd0} + wide;
        end
    endfunction

    // ALIGNED LANE SUMS
    // Sample lane sums are taken >>> 10 and symbol lane sums >>> 4, both to unity 1024.
    wire [18*SAMPLE_LANES-1:0] sample_terms_i;
    wire [18*SAMPLE_LANES-1:0] sample_terms_q;
    wire [17*SYMBOL_LANES-1:0] symbol_terms_i;
    wire [17*SYMBOL_LANES-1:0] symbol_terms_q;
    wire                       terms_valid;
    wire                       terms_preamble;
    wire [2:0]                 terms_preamble_symbol;

    genvar lane;
    generate
        if (DELAY_SLOTS == 2) begin : terms_registered
            reg [18*SAMPLE_LANES-1:0] sample_i;
            reg [18*SAMPLE_LANES-1:0] sample_q;
            reg [17*SYMBOL_LANES-1:0] symbol_i;
            reg [17*SYMBOL_LANES-1:0] symbol_q;
            reg                       valid;
            reg                       preamble;
            reg [2:0]                 preamble_symbol;
            integer                   load_lane;

            // The terms are taken every cycle; only those taken with sum_load reach a slicer step.
            always @(posedge clk) begin
                for (load_lane = 0; load_lane < SAMPLE_LANES; load_lane = load_lane + 1) begin
                    sample_i[18*load_lane +: 18] <= sample_sums[56*load_lane+10 +: 18];
                    sample_q[18*load_lane +: 18] <= sample_sums[56*load_lane+38 +: 18];
                end
                for (load_lane = 0; load_lane < SYMBOL_LANES; load_lane = load_lane + 1) begin
                    symbol_i[17*load_lane +: 17] <= symbol_sums[42*load_lane+4 +: 17];
                    symbol_q[17*load_lane +: 17] <= symbol_sums[42*load_lane+25 +: 17];
                end
                if (sum_load) begin
                    preamble        <= sum_preamble;
                    preamble_symbol <= sum_preamble_symbol;
                end
            end

            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    valid <= 1'b0;
                else
                    valid <= sum_load & ~halted;

            assign sample_terms_i        = sample_i;
            assign sample_terms_q        = sample_q;
            assign symbol_terms_i        = symbol_i;
            assign symbol_terms_q        = symbol_q;
            assign terms_valid           = valid;
            assign terms_preamble        = preamble;
            assign terms_preamble_symbol = preamble_symbol;
        end else begin : terms_direct
            for (lane = 0; lane < SAMPLE_LANES; lane = lane + 1) begin : sample
                assign sample_terms_i[18*lane +: 18] = sample_sums[56*lane+10 +: 18];
                assign sample_terms_q[18*lane +: 18] = sample_sums[56*lane+38 +: 18];
            end
            for (lane = 0; lane < SYMBOL_LANES; lane = lane + 1) begin : symbol
                assign symbol_terms_i[17*lane +: 17] = symbol_sums[42*lane+4 +: 17];
                assign symbol_terms_q[17*lane +: 17] = symbol_sums[42*lane+25 +: 17];
            end

            assign terms_valid           = sum_load;
            assign terms_preamble        = sum_preamble;
            assign terms_preamble_symbol = sum_preamble_symbol;
        end
    endgenerate

    integer sum_lane;

    // PARTIAL SUM
    reg [22:0] partial_i;
    reg [22:0] partial_q;

    always @(*) begin
        partial_i = 23'd0;
        partial_q = 23'd0;
        for (sum_lane = 0; sum_lane < SAMPLE_LANES; sum_lane = sum_lane + 1) begin
            partial_i = partial_i + {{5{sample_terms_i[18*sum_lane+17]}}, sample_terms_i[18*sum_lane +: 18]};
            partial_q = partial_q + {{5{sample_terms_q[18*sum_lane+17]}}, sample_terms_q[18*sum_lane +: 18]};
        end
        for (sum_lane = 0; sum_lane < SYMBOL_LANES; sum_lane = sum_lane + 1) begin
            partial_i = partial_i - {{6{symbol_terms_i[17*sum_lane+16]}}, symbol_terms_i[17*sum_lane +: 17]};
            partial_q = partial_q - {{6{symbol_terms_q[17*sum_lane+16]}}, symbol_terms_q[17*sum_lane +: 17]};
        end
    end

    reg [22:0] sum_i;
    reg [22:0] sum_q;
    reg        sum_valid;
    reg        sum_is_preamble;
    reg [2:0]  sum_symbol;

    always @(posedge clk) begin
        sum_i <= partial_i;
        sum_q <= partial_q;
        if (terms_valid) begin
            sum_is_preamble <= terms_preamble;
            sum_symbol      <= terms_preamble_symbol;
        end
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            sum_valid <= 1'b0;
        else
            sum_valid <= terms_valid & ~halted;

    // DECISION HISTORY
    reg [3:0] decision_last;
    reg [3:0] decision_before;

    assign decision_in    = decision_from_last ? decision_last : decision_before;
    assign decision_front = decision_before;

    // B1 TERM
    // B = rot(b1, dh[n-1]) >>> 4 and its share of each 8PSK boundary test are ready
    // well before the slicer step, which then needs one carry chain per test.
    reg [31:0] front_coefficient;
    reg [3:0]  front_decision;

    always @(posedge clk)
        if (front_load) begin
            front_coefficient <= b1_coefficient;
            front_decision    <= decision_last;
        end

    wire [15:0] front_i    = front_coefficient[15:0];
    wire [15:0] front_q    = front_coefficient[31:16];
    wire [2:0]  front_code = front_decision[2:0];

    reg [16:0] front_difference;
    reg [16:0] front_total;

    always @(posedge clk) begin
        front_difference <= {front_i[15], front_i} - {front_q[15], front_q};
        front_total      <= {front_i[15], front_i} + {front_q[15], front_q};
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] front_h_scaled = scale_181_front(front_difference);
    wire [24:0] front_g_scaled = scale_181_front(front_total);
    /* verilator lint_on UNUSEDSIGNAL */

    wire [16:0] front_x = front_code[0] ? front_h_scaled[24:8] : {front_i[15], front_i};
    wire [16:0] front_y = front_code[0] ? front_g_scaled[24:8] : {front_q[15], front_q};

    reg        front_keep;
    reg [16:0] front_turned_i;
    reg [16:0] front_turned_q;
    reg        front_negate_i;
    reg        front_negate_q;

    always @(posedge clk) begin
        front_keep     <= front_decision[3];
        front_turned_i <= front_code[1] ? front_y : front_x;
        front_turned_q <= front_code[1] ? front_x : front_y;
        front_negate_i <= front_code[1] ^ front_code[2];
        front_negate_q <= front_code[2];
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] front_rotated_i = front_negate_i ? 18'd0 - {front_turned_i[16], front_turned_i} : {front_turned_i[16], front_turned_i};
    wire [17:0] front_rotated_q = front_negate_q ? 18'd0 - {front_turned_q[16], front_turned_q} : {front_turned_q[16], front_turned_q};
    /* verilator lint_on UNUSEDSIGNAL */

    reg [13:0] b1_i;
    reg [13:0] b1_q;

    always @(posedge clk) begin
        b1_i <= front_keep ? front_rotated_i[17:4] : 14'd0;
        b1_q <= front_keep ? front_rotated_q[17:4] : 14'd0;
    end

    // Shares of the tests t0..t3 with x = S_I - B_I and q = S_Q - B_Q.
    wire [21:0] b1_i_wide   = {{8{b1_i[13]}}, b1_i};
    wire [21:0] b1_q_wide   = {{8{b1_q[13]}}, b1_q};
    wire [22:0] b1_i_106    = {b1_i_wide[16:0], 6'd0} + {b1_i_wide[17:0], 5'd0} + {b1_i_wide[19:0], 3'd0} + {b1_i_wide[21:0], 1'b0};
    wire [22:0] b1_q_106    = {b1_q_wide[16:0], 6'd0} + {b1_q_wide[17:0], 5'd0} + {b1_q_wide[19:0], 3'd0} + {b1_q_wide[21:0], 1'b0};
    wire [22:0] b1_i_256    = {b1_i_wide[14:0], 8'd0};
    wire [22:0] b1_q_256    = {b1_q_wide[14:0], 8'd0};

    reg [22:0] share_0;
    reg [22:0] share_1;
    reg [22:0] share_2;
    reg [22:0] share_3;

    always @(posedge clk) begin
        share_0 <= b1_i_106 - b1_q_256;
        share_1 <= b1_i_256 - b1_q_106;
        share_2 <= b1_i_256 + b1_q_106;
        share_3 <= b1_i_106 + b1_q_256;
    end

    // SLICER STEP
    /* verilator lint_off UNUSEDSIGNAL */
    wire [22:0] x = sum_i - {{9{b1_i[13]}}, b1_i};
    wire [22:0] q = sum_q - {{9{b1_q[13]}}, b1_q};
    /* verilator lint_on UNUSEDSIGNAL */

    wire [20:0] x_scaled = x[22:2];
    wire [20:0] q_scaled = q[22:2];
    wire        x_fits   = (x_scaled[20:9] == {12{x_scaled[9]}});
    wire        q_fits   = (q_scaled[20:9] == {12{q_scaled[9]}});
    wire [9:0]  y_i      = x_fits ? x_scaled[9:0] : {x_scaled[20], {9{~x_scaled[20]}}};
    wire [9:0]  y_q      = q_fits ? q_scaled[9:0] : {q_scaled[20], {9{~q_scaled[20]}}};

    // Each test is one sum of shifted partial sums and its share, so it needs one carry chain.
    wire [32:0] sum_i_wide   = {{10{sum_i[22]}}, sum_i};
    wire [32:0] sum_q_wide   = {{10{sum_q[22]}}, sum_q};
    wire [33:0] share_0_wide = {{11{share_0[22]}}, share_0};
    wire [33:0] share_1_wide = {{11{share_1[22]}}, share_1};
    wire [33:0] share_2_wide = {{11{share_2[22]}}, share_2};
    wire [33:0] share_3_wide = {{11{share_3[22]}}, share_3};

    // Only the sign of each test is used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [33:0] test_0 = {sum_q_wide[25:0], 8'd0}
                       - {sum_i_wide[27:0], 6'd0} - {sum_i_wide[28:0], 5'd0} - {sum_i_wide[30:0], 3'd0} - {sum_i_wide[32:0], 1'b0}
                       + share_0_wide;
    wire [33:0] test_1 = {sum_q_wide[27:0], 6'd0} + {sum_q_wide[28:0], 5'd0} + {sum_q_wide[30:0], 3'd0} + {sum_q_wide[32:0], 1'b0}
                       - {sum_i_wide[25:0], 8'd0}
                       + share_1_wide;
    wire [33:0] test_2 = share_2_wide
                       - {sum_q_wide[27:0], 6'd0} - {sum_q_wide[28:0], 5'd0} - {sum_q_wide[30:0], 3'd0} - {sum_q_wide[32:0], 1'b0}
                       - {sum_i_wide[25:0], 8'd0};
    wire [33:0] test_3 = share_3_wide
                       - {sum_q_wide[25:0], 8'd0}
                       - {sum_i_wide[27:0], 6'd0} - {sum_i_wide[28:0], 5'd0} - {sum_i_wide[30:0], 3'd0} - {sum_i_wide[32:0], 1'b0};
    /* verilator lint_on UNUSEDSIGNAL */

    wire       holds_0 = ~test_0[33];
    wire       holds_1 = ~test_1[33];
    wire       holds_2 = ~test_2[33];
    wire       holds_3 = ~test_3[33];
    wire [2:0] holding = {2'd0, holds_0} + {2'd0, holds_1} + {2'd0, holds_2} + {2'd0, holds_3};
    wire [2:0] decision_8psk = holds_0 ? holding : 3'd0 - holding;
    wire [2:0] decision_qpsk = {q[22], x[22] ^ q[22], 1'b1};
    wire [2:0] decision      = mod_8psk ? decision_8psk : decision_qpsk;
    wire [2:0] reference     = sum_is_preamble ? sum_symbol : decision;
    wire       step          = sum_valid & ~halted;

    reg [9:0] error_y_i;
    reg [9:0] error_y_q;
    reg [2:0] error_reference;

    always @(posedge clk or negedge output_rst_n)
        if (!output_rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= step;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            out_sym         <= 20'd0;
            out_dec         <= 3'd0;
            decision_last   <= 4'd0;
            decision_before <= 4'd0;
        end else begin
            if (burst_start) begin
                decision_last   <= 4'd0;
                decision_before <= 4'd0;
            end else if (step) begin
                decision_last   <= {1'b1, reference};
                decision_before <= decision_last;
            end
            if (step) begin
                out_sym <= {y_q, y_i};
                out_dec <= decision;
            end
        end

    always @(posedge clk)
        if (step) begin
            error_y_i       <= y_i;
            error_y_q       <= y_q;
            error_reference <= reference;
        end

    // ERROR
    wire [19:0] reference_point = point(error_reference);
    wire [10:0] point_i         = {reference_point[9], reference_point[9:0]};
    wire [10:0] point_q         = {reference_point[19], reference_point[19:10]};
    wire [10:0] output_i        = {error_y_i[9], error_y_i};
    wire [10:0] output_q        = {error_y_q[9], error_y_q};

    wire signed [10:0] error_i_now         = point_i - output_i;
    wire signed [10:0] error_q_now         = point_q - output_q;
    wire signed [10:0] error_negated_i_now = output_i - point_i;
    wire signed [10:0] error_negated_q_now = output_q - point_q;

    wire signed [10:0] error_i;
    wire signed [10:0] error_q;
    wire signed [10:0] error_negated_i;
    wire signed [10:0] error_negated_q;

    // The one-slot schedule forms the error and its scaled forms in one stage.
    generate
        if (DELAY_SLOTS == 2) begin : error_registered
            reg signed [10:0] held_i;
            reg signed [10:0] held_q;
            reg signed [10:0] held_negated_i;
            reg signed [10:0] held_negated_q;

            always @(posedge clk) begin
                held_i         <= error_i_now;
                held_q         <= error_q_now;
                held_negated_i <= error_negated_i_now;
                held_negated_q <= error_negated_q_now;
            end

            assign error_i         = held_i;
            assign error_q         = held_q;
            assign error_negated_i = held_negated_i;
            assign error_negated_q = held_negated_q;
        end else begin : error_direct
            assign error_i         = error_i_now;
            assign error_q         = error_q_now;
            assign error_negated_i = error_negated_i_now;
            assign error_negated_q = error_negated_q_now;
        end
    endgenerate

    // SCALED ERRORS
    wire signed [8:0] step_ff       = {1'b0, mu_ff};
    wire signed [8:0] step_replica  = {1'b0, mu_replica};
    wire signed [8:0] step_feedback = {1'b0, mu_feedback};

    reg signed [18:0] scaled_ff_i;
    reg signed [18:0] scaled_ff_q;
    reg signed [18:0] scaled_replica_i;
    reg signed [18:0] scaled_replica_q;
    reg signed [18:0] scaled_feedback_i;
    reg signed [18:0] scaled_feedback_q;

    always @(posedge clk) begin
        scaled_ff_i       <= error_i * step_ff;
        scaled_ff_q       <= error_q * step_ff;
        scaled_replica_i  <= error_negated_i * step_replica;
        scaled_replica_q  <= error_negated_q * step_replica;
        scaled_feedback_i <= error_negated_i * step_feedback;
        scaled_feedback_q <= error_negated_q * step_feedback;
    end

    assign error_ff = {scaled_ff_q, scaled_ff_i};

    // ROTATED SCALED ERRORS
    // The symbol lanes rotate the scaled error by -k for each tap, so its 45-degree step is made once here.
    // The unrotated forms are registered beside it, so the lanes see one set for a whole slot.
    wire [19:0] replica_difference  = {scaled_replica_i[18], scaled_replica_i} - {scaled_replica_q[18], scaled_replica_q};
    wire [19:0] replica_total       = {scaled_replica_i[18], scaled_replica_i} + {scaled_replica_q[18], scaled_replica_q};
    wire [19:0] feedback_difference = {scaled_feedback_i[18], scaled_feedback_i} - {scaled_feedback_q[18], scaled_feedback_q};
    wire [19:0] feedback_total      = {scaled_feedback_i[18], scaled_feedback_i} + {scaled_feedback_q[18], scaled_feedback_q};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] replica_h_scaled    = scale_181_error(replica_difference);
    wire [27:0] replica_g_scaled    = scale_181_error(replica_total);
    wire [27:0] feedback_h_scaled   = scale_181_error(feedback_difference);
    wire [27:0] feedback_g_scaled   = scale_181_error(feedback_total);
    /* verilator lint_on UNUSEDSIGNAL */

    reg [18:0] replica_i;
    reg [18:0] replica_q;
    reg [19:0] replica_h;
    reg [19:0] replica_g;
    reg [18:0] feedback_i;
    reg [18:0] feedback_q;
    reg [19:0] feedback_h;
    reg [19:0] feedback_g;

    always @(posedge clk) begin
        replica_i  <= scaled_replica_i;
        replica_q  <= scaled_replica_q;
        replica_h  <= replica_h_scaled[27:8];
        replica_g  <= replica_g_scaled[27:8];
        feedback_i <= scaled_feedback_i;
        feedback_q <= scaled_feedback_q;
        feedback_h <= feedback_h_scaled[27:8];
        feedback_g <= feedback_g_scaled[27:8];
    end

    assign error_replica  = {replica_g, replica_h, replica_q, replica_i};
    assign error_feedback = {feedback_g, feedback_h, feedback_q, feedback_i};

endmodule
