// Interference canceller and decision-feedback equalizer of the hub's burst demodulator.
module kowari_dfe #(
    parameter LANES = 6
) (
    input         clk_core,
    input         clk_smp,
    /* verilator lint_off SYNCASYNCNET */
    input         rst_core_n,                 // sampled by the clocked synchronizer, clears the asynchronous one
    /* verilator lint_on SYNCASYNCNET */
    input         rst_smp_n,
    input         smp_valid,
    input  [31:0] smp_data,
    input         ref_valid,
    input  [2:0]  ref_sym,
    output        ref_ready,
    input         hdr_valid,
    input  [4:0]  hdr_remote,
    output        hdr_ready,
    output        out_valid,
    output [19:0] out_sym,
    output [2:0]  out_dec,
    input         reg_req,
    input         reg_we,
    input  [5:0]  reg_addr,
    input  [15:0] reg_wdata,
    output        reg_ack,
    output [15:0] reg_rdata,
    input         scan_en,
    input         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [6:0]  scan_in,                // stitched by scan insertion
    /* verilator lint_on UNUSEDSIGNAL */
    output [6:0]  scan_out
);

    localparam SAMPLE_LANES = LANES / 3;
    localparam SYMBOL_LANES = LANES - SAMPLE_LANES;
    localparam TAPS         = 72 / LANES;
    localparam ADDR_BITS    = (TAPS > 8) ? 9 : 8;
    localparam B1_LANE      = 32 / TAPS;
    localparam B1_TAP       = 32 % TAPS;
    localparam UNITY_LANE   = 12 / TAPS;
    localparam UNITY_TAP    = 12 % TAPS;

    // A 12-cycle slot holds the whole update chain, so its write-back comes one slot after the read.
    // Eight-cycle slots need two.
    localparam DELAY_SLOTS  = (TAPS >= 12) ? 1 : 2;

    // Symbol taps run a0..a31 then b1..b16 across the symbol lanes.
    function [TAPS-1:0] feedback_taps;
        input integer lane;
        integer t;
        begin
            for (t = 0; t < TAPS; t = t + 1)
                feedback_taps[t] = (lane * TAPS + t >= 32);
        end
    endfunction

    // RESETS
    // Every flop that leads to a bank, the ring's read port or a lane clock gate takes a reset
    // that asserts on a clock edge, so that no reset changes such a request between edges.
    // The ring's write side clears at once: its words are discarded at every reset anyway.
    // The asynchronously asserted resets only close the handshake outputs and clear out_valid,
    // so that the ports refuse every transfer from the moment a reset falls. A sample-domain
    // reset closes hdr_ready and ref_ready but not reg_ack.
    // The sequencer also samples the core reset (bank hold) and the ring reset (halt cause) as data.
    /* verilator lint_off SYNCASYNCNET */
    wire core_rst_n;
    wire ring_core_rst_n;
    wire ring_rst_n = rst_core_n & rst_smp_n;
    /* verilator lint_on SYNCASYNCNET */
    wire ring_smp_rst_n;
    wire port_rst_n;
    wire ready_rst_n;
    wire output_rst_n;

    dfe_reset_sync #(
        .SYNC_ASSERT (1)
    ) u_core_reset (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    dfe_reset_sync #(
        .SYNC_ASSERT (1)
    ) u_ring_core_reset (
        .clk       (clk_core),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_core_rst_n)
    );

    dfe_reset_sync u_ring_smp_reset (
        .clk       (clk_smp),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_smp_rst_n)
    );

    // This one gates outputs and clears no flop, so it keeps its registered
    // output in scan mode: otherwise rst_core_n would reach the handshake
    // outputs through logic alone while shifting.
    dfe_reset_sync u_port_reset (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .scan_mode (1'b0),
        .rst_n_out (port_rst_n)
    );

    // The sequencer halts on the third edge after a ring reset falls, and this releases no
    // sooner than the second edge after it rises, so the readies stay closed until the halt.
    // The sequencer itself sees the open readies until then, and the halt discards whatever it
    // takes in those edges. Gating its valids here would put an asynchronous reset in the
    // cone of the bank requests.
    dfe_reset_sync u_ready_reset (
        .clk       (clk_core),
        .rst_n_in  (ring_rst_n),
        .scan_mode (1'b0),
        .rst_n_out (ready_rst_n)
    );

    dfe_reset_sync u_output_reset (
        .clk       (clk_core),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (output_rst_n)
    );

    // RECEIVE RING
    wire        ring_write_enable;
    wire [7:0]  ring_write_addr;
    wire [31:0] ring_write_data;
    wire        ring_read_enable;
    wire [7:0]  ring_read_addr;
    wire [31:0] ring_read_data;
    wire [8:0]  ring_write_gray;
    wire [8:0]  ring_read_gray;
    wire        ring_overflow_smp;
    wire        ring_overflow;
    wire        ring_armed_smp;
    wire        ring_armed;
    wire        ring_head_valid;
    wire [31:0] ring_head_data;
    wire        ring_pop;
    wire        ring_flush;
    wire        armed;

    dfe_ring_wr u_ring_wr (
        .clk              (clk_smp),
        .rst_n            (ring_smp_rst_n),
        .smp_valid        (smp_valid),
        .smp_data         (smp_data),
        .armed_async      (armed),
        .read_gray_async  (ring_read_gray),
        .ram_write_enable (ring_write_enable),
        .ram_write_addr   (ring_write_addr),
        .ram_write_data   (ring_write_data),
        .write_gray       (ring_write_gray),
        .overflow         (ring_overflow_smp),
        .write_armed      (ring_armed_smp)
    );

    dfe_sram_2p #(
        .DEPTH     (256),
        .ADDR_BITS (8)
    ) u_ring (
        .write_clk    (clk_smp),
        .write_enable (ring_write_enable),
        .write_addr   (ring_write_addr),
        .write_data   (ring_write_data),
        .read_clk     (clk_core),
        .read_enable  (ring_read_enable),
        .read_addr    (ring_read_addr),
        .read_data    (ring_read_data)
    );

    dfe_ring_rd u_ring_rd (
        .clk               (clk_core),
        .rst_n             (ring_core_rst_n),
        .write_gray_async  (ring_write_gray),
        .overflow_async    (ring_overflow_smp),
        .overflow          (ring_overflow),
        .write_armed_async (ring_armed_smp),
        .write_armed       (ring_armed),
        .flush             (ring_flush),
        .ram_read_enable   (ring_read_enable),
        .ram_read_addr     (ring_read_addr),
        .ram_read_data     (ring_read_data),
        .head_valid        (ring_head_valid),
        .head_data         (ring_head_data),
        .pop               (ring_pop),
        .read_gray         (ring_read_gray)
    );

    // REGISTERS
    wire        register_ack;
    wire        mod_8psk;
    wire [7:0]  mu_ff;
    wire [7:0]  mu_replica;
    wire [7:0]  mu_feedback;
    wire [11:0] burst_length;
    wire [7:0]  preamble_length;
    wire [14:0] preamble_seed;
    wire        arm_pulse;
    wire        init_pulse;
    wire [4:0]  init_remote;
    wire        halted;
    wire        halting;
    wire        init_busy;
    wire        busy;
    wire        overflow_event;
    wire        smp_reset_event;
    wire        burst_done;
    wire        empty_slot;

    dfe_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (register_ack),
        .reg_rdata       (reg_rdata),
        .mod_8psk        (mod_8psk),
        .mu_ff           (mu_ff),
        .mu_replica      (mu_replica),
        .mu_feedback     (mu_feedback),
        .burst_length    (burst_length),
        .preamble_length (preamble_length),
        .preamble_seed   (preamble_seed),
        .arm_pulse       (arm_pulse),
        .init_pulse      (init_pulse),
        .init_remote     (init_remote),
        .halted          (halted),
        .init_busy       (init_busy),
        .busy            (busy),
        .overflow_event  (overflow_event),
        .smp_reset_event (smp_reset_event),
        .burst_done      (burst_done),
        .empty_slot      (empty_slot)
    );

    // SEQUENCER
    wire                 header_ready;
    wire                 reference_ready;
    wire                 bank_hold;
    wire                 lane_clock_enable;
    wire                 bank_read_enable;
    wire [ADDR_BITS-1:0] bank_read_addr;
    wire                 bank_write_enable;
    wire                 bank_write_init;
    wire [ADDR_BITS-1:0] bank_write_addr;
    wire                 sample_shift;
    wire [31:0]          sample_data;
    wire                 reference_shift;
    wire [2:0]           reference_code;
    wire                 decision_shift;
    wire                 decision_from_last;
    wire                 burst_start;
    wire [1:0]           update_shift;
    wire                 error_load;
    wire                 sum_load;
    wire                 sum_preamble;
    wire [2:0]           sum_preamble_symbol;
    wire                 front_load;
    wire                 burst_mod_8psk;
    wire [7:0]           burst_mu_ff;
    wire [7:0]           burst_mu_replica;
    wire [7:0]           burst_mu_feedback;

    dfe_sequencer #(
        .TAPS        (TAPS),
        .ADDR_BITS   (ADDR_BITS),
        .B1_TAP      (B1_TAP),
        .DELAY_SLOTS (DELAY_SLOTS)
    ) u_sequencer (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .ring_rst_n          (ring_core_rst_n),
        .hdr_valid           (hdr_valid),
        .hdr_remote          (hdr_remote),
        .hdr_ready           (header_ready),
        .ref_valid           (ref_valid),
        .ref_sym             (ref_sym),
        .ref_ready           (reference_ready),
        .ring_head_valid     (ring_head_valid),
        .ring_head_data      (ring_head_data),
        .ring_overflow       (ring_overflow),
        .ring_armed          (ring_armed),
        .ring_pop            (ring_pop),
        .ring_flush          (ring_flush),
        .armed               (armed),
        .mod_8psk            (mod_8psk),
        .mu_ff               (mu_ff),
        .mu_replica          (mu_replica),
        .mu_feedback         (mu_feedback),
        .burst_length        (burst_length),
        .preamble_length     (preamble_length),
        .preamble_seed       (preamble_seed),
        .arm_pulse           (arm_pulse),
        .init_pulse          (init_pulse),
        .init_remote         (init_remote),
        .halted              (halted),
        .halting             (halting),
        .busy                (busy),
        .init_busy           (init_busy),
        .burst_done          (burst_done),
        .empty_slot          (empty_slot),
        .overflow_event      (overflow_event),
        .smp_reset_event     (smp_reset_event),
        .bank_hold           (bank_hold),
        .lane_clock_enable   (lane_clock_enable),
        .bank_read_enable    (bank_read_enable),
        .bank_read_addr      (bank_read_addr),
        .bank_write_enable   (bank_write_enable),
        .bank_write_init     (bank_write_init),
        .bank_write_addr     (bank_write_addr),
        .sample_shift        (sample_shift),
        .sample_data         (sample_data),
        .reference_shift     (reference_shift),
        .reference_code      (reference_code),
        .decision_shift      (decision_shift),
        .decision_from_last  (decision_from_last),
        .burst_start         (burst_start),
        .update_shift        (update_shift),
        .error_load          (error_load),
        .sum_load            (sum_load),
        .sum_preamble        (sum_preamble),
        .sum_preamble_symbol (sum_preamble_symbol),
        .front_load          (front_load),
        .burst_mod_8psk      (burst_mod_8psk),
        .burst_mu_ff         (burst_mu_ff),
        .burst_mu_replica    (burst_mu_replica),
        .burst_mu_feedback   (burst_mu_feedback)
    );

    // LANES
    wire [56*SAMPLE_LANES-1:0] sample_sums;
    wire [42*SYMBOL_LANES-1:0] symbol_sums;
    // The last lane of each chain, and every lane without b1, leaves its outputs open.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32*SAMPLE_LANES-1:0] sample_chain;
    wire [3*SYMBOL_LANES-1:0]  reference_chain;
    wire [4*SYMBOL_LANES-1:0]  decision_chain;
    wire [32*SYMBOL_LANES-1:0] b1_coefficients;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]                 decision_in;
    wire [3:0]                 decision_front;
    wire [37:0]                error_ff;
    wire [77:0]                error_replica;
    wire [77:0]                error_feedback;

    genvar i;
    generate
        for (i = 0; i < SAMPLE_LANES; i = i + 1) begin : sample_lane
            wire [31:0] lane_sample_in;

            if (i == 0) begin : first
                assign lane_sample_in = sample_data;
            end else begin : chained
                assign lane_sample_in = sample_chain[32*(i-1) +: 32];
            end

            dfe_sample_lane #(
                .TAPS        (TAPS),
                .ADDR_BITS   (ADDR_BITS),
                .UNITY_TAP   ((i == UNITY_LANE) ? UNITY_TAP : TAPS),
                .DELAY_SLOTS (DELAY_SLOTS)
            ) u_lane (
                .clk          (clk_core),
                .test_enable  (scan_en),
                .clock_enable (lane_clock_enable),
                .hold         (bank_hold),
                .read_enable  (bank_read_enable),
                .read_addr    (bank_read_addr),
                .write_enable (bank_write_enable),
                .write_init   (bank_write_init),
                .write_addr   (bank_write_addr),
                .sample_shift (sample_shift),
                .sample_in    (lane_sample_in),
                .sample_out   (sample_chain[32*i +: 32]),
                .update_shift (update_shift),
                .error_load   (error_load),
                .error        (error_ff),
                .lane_sum     (sample_sums[56*i +: 56])
            );
        end

        for (i = 0; i < SYMBOL_LANES; i = i + 1) begin : symbol_lane
            localparam [TAPS-1:0] FEEDBACK = feedback_taps(i);

            wire [2:0] lane_reference_in;
            wire [3:0] lane_decision_in;

            if (i == 0) begin : first
                assign lane_reference_in = reference_code;
            end else begin : chained
                assign lane_reference_in = reference_chain[3*(i-1) +: 3];
            end

            if (i <= B1_LANE) begin : decision_head
                assign lane_decision_in = decision_in;
            end else begin : decision_chained
                assign lane_decision_in = decision_chain[4*(i-1) +: 4];
            end

            dfe_symbol_lane #(
                .TAPS        (TAPS),
                .ADDR_BITS   (ADDR_BITS),
                .TAP_SOURCE  (FEEDBACK),
                .TAP_CLASS   (FEEDBACK),
                .HOLDS_B1    ((i == B1_LANE) ? 1 : 0),
                .DELAY_SLOTS (DELAY_SLOTS)
            ) u_lane (
                .clk             (clk_core),
                .test_enable     (scan_en),
                .clock_enable    (lane_clock_enable),
                .hold            (bank_hold),
                .read_enable     (bank_read_enable),
                .read_addr       (bank_read_addr),
                .write_enable    (bank_write_enable),
                .write_init      (bank_write_init),
                .write_addr      (bank_write_addr),
                .reference_shift (reference_shift),
                .reference_in    (lane_reference_in),
                .reference_out   (reference_chain[3*i +: 3]),
                .decision_shift  (decision_shift),
                .decision_clear  (burst_start),
                .decision_in     (lane_decision_in),
                .decision_front  (decision_front),
                .decision_out    (decision_chain[4*i +: 4]),
                .update_shift    (update_shift),
                .error_load      (error_load),
                .error_replica   (error_replica),
                .error_feedback  (error_feedback),
                .lane_sum        (symbol_sums[42*i +: 42]),
                .b1_coefficient  (b1_coefficients[32*i +: 32])
            );
        end
    endgenerate

    // COMBINER
    dfe_combine #(
        .SAMPLE_LANES (SAMPLE_LANES),
        .SYMBOL_LANES (SYMBOL_LANES),
        .DELAY_SLOTS  (DELAY_SLOTS)
    ) u_combine (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .output_rst_n        (output_rst_n),
        .halted              (halting),
        .sample_sums         (sample_sums),
        .symbol_sums         (symbol_sums),
        .b1_coefficient      (b1_coefficients[32*B1_LANE +: 32]),
        .sum_load            (sum_load),
        .sum_preamble        (sum_preamble),
        .sum_preamble_symbol (sum_preamble_symbol),
        .front_load          (front_load),
        .burst_start         (burst_start),
        .decision_from_last  (decision_from_last),
        .mod_8psk            (burst_mod_8psk),
        .mu_ff               (burst_mu_ff),
        .mu_replica          (burst_mu_replica),
        .mu_feedback         (burst_mu_feedback),
        .decision_in         (decision_in),
        .decision_front      (decision_front),
        .error_ff            (error_ff),
        .error_replica       (error_replica),
        .error_feedback      (error_feedback),
        .out_valid           (out_valid),
        .out_sym             (out_sym),
        .out_dec             (out_dec)
    );

    // HANDSHAKE OUTPUTS
    assign hdr_ready = header_ready & ready_rst_n;
    assign ref_ready = reference_ready & ready_rst_n;
    assign reg_ack   = register_ack & port_rst_n;

    // SCAN
    // The chains are stitched after synthesis.
    assign scan_out = 7'd0;

endmodule
