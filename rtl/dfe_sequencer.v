// Burst sequencer: header, prologue, slot cadence, drain, halt and coefficient initialization.
module dfe_sequencer #(
    parameter TAPS        = 12,
    parameter ADDR_BITS   = 9,
    parameter B1_TAP      = 8,                    // tap of b1 in its lane
    parameter DELAY_SLOTS = 1                     // slots from a read to the write-back that applies its error
) (
    input                      clk,
    input                      rst_n,
    input                      ring_rst_n,        // core-side ring reset, low during a reset of either domain
    input                      hdr_valid,
    input      [4:0]           hdr_remote,
    output reg                 hdr_ready,
    input                      ref_valid,
    input      [2:0]           ref_sym,
    output reg                 ref_ready,
    input                      ring_head_valid,
    input      [31:0]          ring_head_data,
    input                      ring_overflow,
    input                      ring_armed,        // the write side's armed state, synchronized back
    output                     ring_pop,
    output                     ring_flush,
    output reg                 armed,             // crosses to clk_smp, so it comes from a flop of its own
    input                      mod_8psk,
    input      [7:0]           mu_ff,
    input      [7:0]           mu_replica,
    input      [7:0]           mu_feedback,
    input      [11:0]          burst_length,
    input      [7:0]           preamble_length,
    input      [14:0]          preamble_seed,
    input                      arm_pulse,
    input                      init_pulse,
    input      [4:0]           init_remote,
    output reg                 halted,
    output                     halting,           // halted, or a halt cause seen this cycle
    output                     busy,
    output                     init_busy,
    output reg                 burst_done,
    output reg                 empty_slot,
    output reg                 overflow_event,
    output reg                 smp_reset_event,
    output reg                 bank_hold,
    output reg                 lane_clock_enable,
    output reg                 bank_read_enable,
    output reg [ADDR_BITS-1:0] bank_read_addr,
    output reg                 bank_write_enable,
    output reg                 bank_write_init,
    output reg [ADDR_BITS-1:0] bank_write_addr,
    output reg                 sample_shift,
    output reg [31:0]          sample_data,       // {older, newer} sample for the first lane
    output reg                 reference_shift,
    output reg [2:0]           reference_code,
    output reg                 decision_shift,
    output reg                 decision_from_last,
    output reg                 burst_start,
    output reg [1:0]           update_shift,
    output reg                 error_load,
    output reg                 sum_load,
    output reg                 sum_preamble,
    output reg [2:0]           sum_preamble_symbol,
    output reg                 front_load,
    output reg                 burst_mod_8psk,
    output reg [7:0]           burst_mu_ff,
    output reg [7:0]           burst_mu_replica,
    output reg [7:0]           burst_mu_feedback
);

    localparam TAP_BITS = ADDR_BITS - 5;

    localparam integer LAST = TAPS - 1;
    localparam integer LEAD = TAPS - 2;

    // Phase of the next slot in which a slot's decision is registered (T+15 or T+18).
    localparam integer DECIDED = (DELAY_SLOTS == 2) ? 7 : 6;
    localparam integer FRONT   = (B1_TAP + 2 > DECIDED) ? B1_TAP + 2 : DECIDED;

    // Tap k is written back WRITE_LAG cycles after its read, so its port A request leaves here at
    // phase k + WRITE_PHASE of the read's slot, wrapping into the next slot.
    localparam integer WRITE_LAG   = (DELAY_SLOTS == 2) ? 6 : 10;
    localparam integer WRITE_PHASE = WRITE_LAG - 2;
    localparam integer WRITE_WRAP  = TAPS - WRITE_PHASE;
    localparam integer TAIL        = WRITE_PHASE - 1;

    // Last phase of a slot whose update_shift serves a tap read after that slot's own shift.
    localparam integer SHIFTED = WRITE_LAG - 6;

    localparam [TAP_BITS-1:0] LAST_PHASE    = LAST[TAP_BITS-1:0];
    localparam [TAP_BITS-1:0] LEAD_PHASE    = LEAD[TAP_BITS-1:0];
    localparam [TAP_BITS-1:0] FRONT_PHASE   = FRONT[TAP_BITS-1:0];
    localparam [TAP_BITS-1:0] WRITE_START   = WRITE_PHASE[TAP_BITS-1:0];
    localparam [TAP_BITS-1:0] WRAP_OFFSET   = WRITE_WRAP[TAP_BITS-1:0];
    localparam [TAP_BITS-1:0] TAIL_PHASE    = TAIL[TAP_BITS-1:0];
    localparam [TAP_BITS-1:0] SHIFTED_PHASE = SHIFTED[TAP_BITS-1:0];

    localparam [2:0] STATE_HALTED   = 3'd0;
    localparam [2:0] STATE_IDLE     = 3'd1;
    localparam [2:0] STATE_INIT     = 3'd2;
    localparam [2:0] STATE_PROLOGUE = 3'd3;
    localparam [2:0] STATE_SLOTS    = 3'd4;

    localparam [1:0] KIND_NONE        = 2'd0;
    localparam [1:0] KIND_SYMBOL      = 2'd1;
    localparam [1:0] KIND_DRAIN_FIRST = 2'd2;
    localparam [1:0] KIND_DRAIN_LAST  = 2'd3;

    function [4:0] lowest_marked;
        input [31:0] marks;
        integer r;
        begin
            lowest_marked = 5'd0;
            for (r = 31; r >= 0; r = r - 1)
                if (marks[r])
                    lowest_marked = r[4:0];
        end
    endfunction

    reg [2:0]          state;
    reg [31:0]         marked;
    reg [4:0]          init_target;
    reg [TAP_BITS-1:0] init_tap;
    reg [4:0]          remote;
    reg [12:0]         symbol_count;              // L of the burst
    reg [7:0]          preamble_count;
    reg [14:0]         preamble_state;
    reg [3:0]          pairs_loaded;
    reg [12:0]         refs_taken;
    reg [12:0]         symbols_done;
    reg                holding_full;
    reg [2:0]          holding_code;
    reg [15:0]         odd_sample;
    reg [TAP_BITS-1:0] phase;
    reg [1:0]          kind_current;
    reg [1:0]          kind_next;
    reg                live_current;
    reg                live_previous;
    reg                update_current;
    reg                update_previous;
    reg                tag_preamble_current;
    reg                tag_preamble_previous;
    reg [2:0]          tag_symbol_current;
    reg [2:0]          tag_symbol_previous;
    reg [2:0]          activity_history;
    reg                ring_running_seen;
    reg                overflow_seen;
    reg                arm_waiting;

    // HALT CAUSES
    // ring_rst_n is already on this clock. ring_running_seen resets low, so that only a ring
    // reset that starts while the core runs counts as a sample-domain reset.
    wire smp_reset_start = ring_running_seen & ~ring_rst_n;
    wire overflow_start  = ring_overflow & ~overflow_seen;
    wire halt_request    = ~ring_rst_n | overflow_start;
    wire halt_event      = smp_reset_start | overflow_start;

    // An ARM waits until the write side has been seen disarmed, because an armed level
    // shorter than a clk_smp period could go unseen there. A new halt cause drops it.
    wire arm_request = arm_pulse | arm_waiting;

    // INTAKE
    wire        header_take    = hdr_valid & hdr_ready;
    wire        ref_take       = ref_valid & ref_ready;
    wire        ref_to_line    = ref_take & (refs_taken < 13'd31);
    wire        ref_to_holding = ref_take & (refs_taken >= 13'd31);
    wire [12:0] header_symbols = (burst_length == 12'd0) ? 13'd4096 : {1'b0, burst_length};
    wire [12:0] refs_total     = header_take ? header_symbols + 13'd31 : symbol_count + 13'd31;

    wire in_prologue   = (state == STATE_PROLOGUE);
    wire in_slots      = (state == STATE_SLOTS);
    wire prologue_pop  = in_prologue & ring_head_valid & (pairs_loaded != 4'd12);
    wire prologue_done = in_prologue & ring_head_valid & (pairs_loaded == 4'd12) & holding_full;

    // SLOT DECISION
    wire slot_start  = in_slots & (phase == {TAP_BITS{1'b0}});
    wire symbol_slot = slot_start & (kind_current == KIND_SYMBOL);
    wire live_now    = symbol_slot & ring_head_valid & holding_full;
    wire last_symbol = live_now & (symbols_done + 13'd1 == symbol_count);
    wire slot_end    = in_slots & (phase == LAST_PHASE);
    wire tail_end    = in_slots & (kind_current == KIND_NONE) & (phase == TAIL_PHASE);

    assign ring_pop   = prologue_pop | live_now;
    assign ring_flush = halted;

    // A slicer step already in the pipeline when a halt cause arrives must not
    // reach the outputs in the cycle before the halt is registered.
    assign halting = halted | halt_request;

    // Next preamble register state, three steps on.
    wire [14:0] preamble_step_1 = {preamble_state[13:0], preamble_state[14] ^ preamble_state[13]};
    wire [14:0] preamble_step_2 = {preamble_step_1[13:0], preamble_step_1[14] ^ preamble_step_1[13]};
    wire [14:0] preamble_step_3 = {preamble_step_2[13:0], preamble_step_2[14] ^ preamble_step_2[13]};
    wire [2:0]  preamble_symbol = burst_mod_8psk ? preamble_state[2:0] : {preamble_state[1:0], 1'b1};

    // STATE TRANSITIONS
    reg [2:0] state_next;

    always @(*) begin
        state_next = state;
        case (state)
            STATE_HALTED:
                if (arm_request & ~ring_armed)
                    state_next = STATE_IDLE;
            STATE_IDLE:
                if (header_take)
                    state_next = STATE_PROLOGUE;
                else if (marked != 32'd0)
                    state_next = STATE_INIT;
            STATE_INIT:
                if (init_tap == LAST_PHASE)
                    state_next = STATE_IDLE;
            STATE_PROLOGUE:
                if (prologue_done)
                    state_next = STATE_SLOTS;
            default:
                if (tail_end)
                    state_next = STATE_IDLE;
        endcase
        if (halt_request)
            state_next = STATE_HALTED;
    end

    wire        init_finish = (state == STATE_INIT) & (init_tap == LAST_PHASE) & ~halt_request;
    wire [31:0] init_set    = init_pulse ? (32'd1 << init_remote) : 32'd0;
    wire [31:0] init_clear  = init_finish ? (32'd1 << init_target) : 32'd0;
    wire [31:0] marked_next = (marked & ~init_clear) | init_set;

    wire [12:0] refs_next    = header_take ? 13'd0 : refs_taken + {12'd0, ref_take};
    wire        holding_next = ~header_take & ~live_now & (ref_to_holding | holding_full);
    wire        burst_next   = (state_next == STATE_PROLOGUE) | (state_next == STATE_SLOTS);
    wire        active_next  = burst_next | (state_next == STATE_INIT);

    // CONTROL AND STATUS
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state             <= STATE_HALTED;
            halted            <= 1'b1;
            armed             <= 1'b0;
            marked            <= 32'd0;
            hdr_ready         <= 1'b0;
            ref_ready         <= 1'b0;
            ring_running_seen <= 1'b0;
            overflow_seen     <= 1'b0;
            arm_waiting       <= 1'b0;
            overflow_event    <= 1'b0;
            smp_reset_event   <= 1'b0;
            burst_done        <= 1'b0;
            empty_slot        <= 1'b0;
            activity_history  <= 3'b111;
            lane_clock_enable <= 1'b1;
        end else begin
            state             <= state_next;
            halted            <= (state_next == STATE_HALTED);
            armed             <= (state_next != STATE_HALTED);
            marked            <= marked_next;
            hdr_ready         <= (state_next == STATE_IDLE) & (marked_next == 32'd0);
            ref_ready         <= burst_next & (refs_next < refs_total) & ((refs_next < 13'd31) | ~holding_next);
            ring_running_seen <= ring_rst_n;
            overflow_seen     <= ring_overflow;
            arm_waiting       <= arm_request & (state_next == STATE_HALTED) & ~halt_event;
            overflow_event    <= overflow_start;
            smp_reset_event   <= smp_reset_start;
            burst_done        <= tail_end & ~halt_request;
            empty_slot        <= symbol_slot & ~live_now & ~halt_request;
            activity_history  <= {activity_history[1:0], active_next};
            lane_clock_enable <= active_next | (activity_history != 3'b000);
        end

    assign busy      = in_prologue | in_slots;
    assign init_busy = (marked != 32'd0) | (state == STATE_INIT);

    // The bank port flops in the lanes take this as their synchronous clear, so a reset
    // reaches the banks on a clock edge and never cuts an access in half.
    always @(posedge clk)
        bank_hold <= ~rst_n;

    // BURST CONFIGURATION
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            remote            <= 5'd0;
            symbol_count      <= 13'd0;
            preamble_count    <= 8'd0;
            burst_mod_8psk    <= 1'b0;
            burst_mu_ff       <= 8'd0;
            burst_mu_replica  <= 8'd0;
            burst_mu_feedback <= 8'd0;
        end else if (header_take) begin
            remote            <= hdr_remote;
            symbol_count      <= header_symbols;
            preamble_count    <= preamble_length;
            burst_mod_8psk    <= mod_8psk;
            burst_mu_ff       <= mu_ff;
            burst_mu_replica  <= mu_replica;
            burst_mu_feedback <= mu_feedback;
        end

    // INITIALIZATION
    wire [4:0] lowest_remote = lowest_marked(marked);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            init_target <= 5'd0;
            init_tap    <= {TAP_BITS{1'b0}};
        end else if (state == STATE_INIT) begin
            init_tap <= init_tap + {{(TAP_BITS-1){1'b0}}, 1'b1};
        end else begin
            init_target <= lowest_remote;
            init_tap    <= {TAP_BITS{1'b0}};
        end

    // PAIRS AND REFERENCES
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pairs_loaded    <= 4'd0;
            refs_taken      <= 13'd0;
            holding_full    <= 1'b0;
            holding_code    <= 3'd0;
            odd_sample      <= 16'd0;
            sample_shift    <= 1'b0;
            sample_data     <= 32'd0;
            reference_shift <= 1'b0;
            reference_code  <= 3'd0;
            burst_start     <= 1'b0;
        end else begin
            burst_start     <= header_take;
            sample_shift    <= prologue_pop | live_now;
            reference_shift <= ref_to_line | live_now;
            refs_taken      <= refs_next;
            holding_full    <= holding_next;
            if (header_take)
                pairs_loaded <= 4'd0;
            else if (prologue_pop)
                pairs_loaded <= pairs_loaded + 4'd1;
            if (ring_pop) begin
                sample_data <= {odd_sample, ring_head_data[15:0]};
                odd_sample  <= ring_head_data[31:16];
            end
            if (ref_to_holding)
                holding_code <= ref_sym;
            if (live_now)
                reference_code <= holding_code;
            else if (ref_to_line)
                reference_code <= ref_sym;
        end

    // SLOT CADENCE
    // A lane reads the update regressor two cycles after update_shift leaves here. With one slot of
    // delay that is seven cycles after the write-back's read, so taps 7 to 11 are read after the
    // next slot's shift and count it too.
    reg [1:0] update_shift_next;

    always @(*)
        if (DELAY_SLOTS == 2)
            update_shift_next = slot_start ? {1'b0, live_current} + {1'b0, live_now} : update_shift;
        else if (phase == {TAP_BITS{1'b0}})
            update_shift_next = {1'b0, live_current} + {1'b0, live_now};
        else if (phase <= SHIFTED_PHASE)
            update_shift_next = {1'b0, live_previous} + {1'b0, live_current};
        else
            update_shift_next = {1'b0, live_current};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            phase                 <= {TAP_BITS{1'b0}};
            kind_current          <= KIND_NONE;
            kind_next             <= KIND_NONE;
            live_current          <= 1'b0;
            live_previous         <= 1'b0;
            update_current        <= 1'b0;
            update_previous       <= 1'b0;
            tag_preamble_current  <= 1'b0;
            tag_preamble_previous <= 1'b0;
            tag_symbol_current    <= 3'd0;
            tag_symbol_previous   <= 3'd0;
            symbols_done          <= 13'd0;
            preamble_state        <= 15'd0;
            decision_shift        <= 1'b0;
            decision_from_last    <= 1'b0;
            update_shift          <= 2'd0;
        end else begin
            decision_shift <= live_now;
            if (header_take) begin
                symbols_done   <= 13'd0;
                preamble_state <= preamble_seed;
            end
            if (prologue_done) begin
                // Lead-in: the last two phases of an empty slot, so that taps 0 and 1 of the
                // first slot are read on time.
                phase           <= LEAD_PHASE;
                kind_current    <= KIND_NONE;
                kind_next       <= KIND_SYMBOL;
                live_current    <= 1'b0;
                live_previous   <= 1'b0;
                update_current  <= 1'b0;
                update_previous <= 1'b0;
            end else if (in_slots) begin
                phase <= slot_end ? {TAP_BITS{1'b0}} : phase + {{(TAP_BITS-1){1'b0}}, 1'b1};
            end
            if (slot_start) begin
                live_current          <= live_now;
                live_previous         <= live_current;
                tag_preamble_current  <= {5'd0, preamble_count} > symbols_done;
                tag_symbol_current    <= preamble_symbol;
                tag_preamble_previous <= tag_preamble_current;
                tag_symbol_previous   <= tag_symbol_current;
                decision_from_last    <= live_current;
                case (kind_current)
                    KIND_SYMBOL:      kind_next <= last_symbol ? KIND_DRAIN_FIRST : KIND_SYMBOL;
                    KIND_DRAIN_FIRST: kind_next <= (DELAY_SLOTS == 2) ? KIND_DRAIN_LAST : KIND_NONE;
                    default:          kind_next <= KIND_NONE;
                endcase
            end
            update_shift <= update_shift_next;
            if (live_now) begin
                symbols_done   <= symbols_done + 13'd1;
                preamble_state <= preamble_step_3;
            end
            if (slot_end) begin
                kind_current    <= kind_next;
                update_current  <= live_previous;
                update_previous <= update_current;
            end
        end

    // COMBINER STROBES
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sum_load            <= 1'b0;
            sum_preamble        <= 1'b0;
            sum_preamble_symbol <= 3'd0;
            front_load          <= 1'b0;
            error_load          <= 1'b0;
        end else begin
            sum_load            <= in_slots & (phase == 4) & live_previous & ~halt_request;
            sum_preamble        <= tag_preamble_previous;
            sum_preamble_symbol <= tag_symbol_previous;
            front_load          <= in_slots & (phase == FRONT_PHASE) & live_current;
            error_load          <= in_slots & (phase == 1) & update_current;
        end

    // BANK REQUESTS
    // Tap k of a slot is read at its cycle k and written back WRITE_LAG cycles later.
    wire                read_wraps    = (phase >= LEAD_PHASE);
    wire [TAP_BITS-1:0] read_tap      = read_wraps ? phase - LEAD_PHASE : phase + 2;
    wire                read_slot     = read_wraps ? (kind_next != KIND_NONE) : (kind_current != KIND_NONE);
    wire                write_wraps   = (phase < WRITE_START);
    wire [TAP_BITS-1:0] write_tap     = write_wraps ? phase + WRAP_OFFSET : phase - WRITE_START;
    wire                write_current = (DELAY_SLOTS == 2) ? update_current : live_previous;
    wire                write_wrapped = (DELAY_SLOTS == 2) ? update_previous : update_current;
    wire                write_update  = write_wraps ? write_wrapped : write_current;
    wire                in_init       = (state == STATE_INIT) & ~halt_request;
    wire                in_cadence    = in_slots & ~halt_request;

    always @(posedge clk)
        if (bank_hold) begin
            bank_read_enable  <= 1'b0;
            bank_read_addr    <= {ADDR_BITS{1'b0}};
            bank_write_enable <= 1'b0;
            bank_write_init   <= 1'b0;
            bank_write_addr   <= {ADDR_BITS{1'b0}};
        end else begin
            bank_read_enable  <= in_cadence & read_slot;
            bank_read_addr    <= {remote, read_tap};
            bank_write_enable <= in_init | (in_cadence & write_update);
            bank_write_init   <= in_init;
            bank_write_addr   <= in_init ? {init_target, init_tap} : {remote, write_tap};
        end

endmodule
