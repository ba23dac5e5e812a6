// Read side of the receive ring with a prefetch buffer in the core clock domain.
module dfe_ring_rd (
    input             clk,
    input             rst_n,
    input      [8:0]  write_gray_async,
    input             overflow_async,
    output            overflow,
    input             write_armed_async,
    output            write_armed,
    input             flush,
    output            ram_read_enable,
    output     [7:0]  ram_read_addr,
    input      [31:0] ram_read_data,
    output            head_valid,
    output     [31:0] head_data,
    input             pop,
    output reg [8:0]  read_gray
);

localparam DEPTH = 4;  // prefetch entries, head included

// SYNCHRONIZERS
wire [8:0] write_gray;

dfe_sync #(
    .WIDTH (9)
) u_write_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray_async),
    .q     (write_gray)
);

dfe_sync u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_async),
    .q     (overflow)
);

dfe_sync u_write_armed_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_armed_async),
    .q     (write_armed)
);

// SYNCHRONIZED WRITE POINTER IN BINARY
wire [8:0] write_pointer;

genvar bit_index;
generate
    for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_gray_to_binary
        assign write_pointer[bit_index] = ^write_gray[8:bit_index];
    end
endgenerate

// READ ISSUE
// Reads are issued while fewer than DEPTH pairs are buffered or in flight.
// The count is taken from registers only, so pop stays off the macro enable
// path at the cost of one extra entry.
reg              read_pending_q;   // macro output holds a new word
reg              capture_valid_q;  // capture register holds a new word
reg  [DEPTH-1:0] entry_valid;

wire ring_empty = (read_gray == write_gray);

reg [2:0] outstanding;
integer   index;

always @* begin
    outstanding = {2'b00, read_pending_q} + {2'b00, capture_valid_q};
    for (index = 0; index < DEPTH; index = index + 1) begin
        outstanding = outstanding + {2'b00, entry_valid[index]};
    end
end

assign ram_read_enable = ~flush & ~ring_empty & (outstanding < DEPTH);

// READ POINTER
reg  [8:0] read_pointer;
wire [8:0] read_pointer_next = read_pointer + 9'd1;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        read_pointer <= 9'd0;
        read_gray <= 9'd0;
    end else if (flush) begin
        read_pointer <= write_pointer;
        read_gray <= write_gray;
    end else if (ram_read_enable) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[8:1]};
    end
end

assign ram_read_addr = read_pointer[7:0];

// READ DATA CAPTURE
// The macro output goes straight into this register because the access time
// leaves no room for logic in front of it.
reg [31:0] capture_data_q;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        capture_data_q <= 32'd0;
    end else begin
        capture_data_q <= ram_read_data;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        read_pending_q <= 1'b0;
        capture_valid_q <= 1'b0;
    end else begin
        read_pending_q <= ram_read_enable;
        capture_valid_q <= read_pending_q & ~flush;
    end
end

// PREFETCH BUFFER
// Entry 0 is the head. A pop shifts every entry down by one, and a captured
// word fills the lowest free entry in the same cycle.
reg  [32*DEPTH-1:0] entry_data;
wire                take = pop & entry_valid[0];
wire [DEPTH-1:0]    kept_valid = take ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;
wire [32*DEPTH-1:0] kept_data = take ? {entry_data[32*DEPTH-1:32*(DEPTH-1)], entry_data[32*DEPTH-1:32]} : entry_data;
wire [DEPTH-1:0]    load_select = {DEPTH{capture_valid_q}} & ~kept_valid & {kept_valid[DEPTH-2:0], 1'b1};
wire [32*DEPTH-1:0] next_data;

genvar entry;
generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
        assign next_data[32*entry +: 32] = load_select[entry] ? capture_data_q : kept_data[32*entry +: 32];
    end
endgenerate

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        entry_valid <= {DEPTH{1'b0}};
    end else if (flush) begin
        entry_valid <= {DEPTH{1'b0}};
    end else begin
        entry_valid <= kept_valid | load_select;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        entry_data <= {32*DEPTH{1'b0}};
    end else begin
        entry_data <= next_data;
    end
end

// HEAD
assign head_valid = entry_valid[0];
assign head_data = entry_data[31:0];

endmodule
