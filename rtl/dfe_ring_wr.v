// Write side of the receive ring in the sample clock domain.
module dfe_ring_wr (
    input             clk,
    input             rst_n,
    input             smp_valid,
    input      [31:0] smp_data,
    input             armed_async,
    input      [8:0]  read_gray_async,
    output            ram_write_enable,
    output     [7:0]  ram_write_addr,
    output     [31:0] ram_write_data,
    output reg [8:0]  write_gray,
    output reg        overflow,
    output reg        write_armed
);

// SYNCHRONIZERS
wire       armed;
wire [8:0] read_gray;

dfe_sync u_armed_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (armed_async),
    .q     (armed)
);

dfe_sync #(
    .WIDTH (9)
) u_read_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray_async),
    .q     (read_gray)
);

// SAMPLE INPUT REGISTERS
reg        smp_valid_q;
reg [31:0] smp_data_q;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        smp_valid_q <= 1'b0;
        smp_data_q <= 32'd0;
    end else begin
        smp_valid_q <= smp_valid;
        smp_data_q <= smp_data;
    end
end

// FULL TEST
// One lap apart, two Gray pointers differ in their two top bits only.
wire ring_full = (write_gray == {~read_gray[8:7], read_gray[6:0]});
wire write_accept = smp_valid_q & armed & ~ring_full;

// WRITE POINTER
reg  [8:0] write_pointer;
wire [8:0] write_pointer_next = write_pointer + 9'd1;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_pointer <= 9'd0;
        write_gray <= 9'd0;
    end else if (write_accept) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[8:1]};
    end
end

// OVERFLOW FLAG
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        overflow <= 1'b0;
    end else if (!armed) begin
        overflow <= 1'b0;
    end else if (smp_valid_q & ring_full) begin
        overflow <= 1'b1;
    end
end

// ARMED ECHO
// The core stays halted until it sees this low. It falls one edge after the last write that
// the armed state allowed, so the core's flush has the final write pointer by then. Either
// reset clears it, and an overflow comes 260 pairs after it rose, so it is never stale.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_armed <= 1'b0;
    end else begin
        write_armed <= armed;
    end
end

// RAM WRITE PORT
assign ram_write_enable = write_accept;
assign ram_write_addr = write_pointer[7:0];
assign ram_write_data = smp_data_q;

endmodule
