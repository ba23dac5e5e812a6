// Two-port SRAM with port A writing and port B reading.
module dfe_sram_2p #(
    parameter DEPTH     = 256,
    parameter ADDR_BITS = 8
) (
    input                  write_clk,
    input                  write_enable,
    input  [ADDR_BITS-1:0] write_addr,
    input  [31:0]          write_data,
    input                  read_clk,
    input                  read_enable,
    input  [ADDR_BITS-1:0] read_addr,
    output [31:0]          read_data
);

// MACRO SELECTION
// Both alternatives share one block name so that the macro path is the same
// for either depth.
generate
    if (DEPTH == 512) begin : g_macro
        RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
            .A_CLK       (write_clk),
            .A_MEN       (write_enable),
            .A_WEN       (write_enable),
            .A_REN       (1'b0),
            .A_ADDR      (write_addr),
            .A_DIN       (write_data),
            .A_DLY       (1'b1),
            .A_DOUT      (),
            .A_BM        ({32{1'b1}}),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
            .A_BIST_DIN  (32'd0),
            .A_BIST_BM   (32'd0),
            .B_CLK       (read_clk),
            .B_MEN       (read_enable),
            .B_WEN       (1'b0),
            .B_REN       (read_enable),
            .B_ADDR      (read_addr),
            .B_DIN       (32'd0),
            .B_DLY       (1'b1),
            .B_DOUT      (read_data),
            .B_BM        (32'd0),
            .B_BIST_CLK  (1'b0),
            .B_BIST_EN   (1'b0),
            .B_BIST_MEN  (1'b0),
            .B_BIST_WEN  (1'b0),
            .B_BIST_REN  (1'b0),
            .B_BIST_ADDR ({ADDR_BITS{1'b0}}),
            .B_BIST_DIN  (32'd0),
            .B_BIST_BM   (32'd0)
        );
    end else begin : g_macro
        RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
            .A_CLK       (write_clk),
            .A_MEN       (write_enable),
            .A_WEN       (write_enable),
            .A_REN       (1'b0),
            .A_ADDR      (write_addr),
            .A_DIN       (write_data),
            .A_DLY       (1'b1),
            .A_DOUT      (),
            .A_BM        ({32{1'b1}}),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
            .A_BIST_DIN  (32'd0),
            .A_BIST_BM   (32'd0),
            .B_CLK       (read_clk),
            .B_MEN       (read_enable),
            .B_WEN       (1'b0),
            .B_REN       (read_enable),
            .B_ADDR      (read_addr),
            .B_DIN       (32'd0),
            .B_DLY       (1'b1),
            .B_DOUT      (read_data),
            .B_BM        (32'd0),
            .B_BIST_CLK  (1'b0),
            .B_BIST_EN   (1'b0),
            .B_BIST_MEN  (1'b0),
            .B_BIST_WEN  (1'b0),
            .B_BIST_REN  (1'b0),
            .B_BIST_ADDR ({ADDR_BITS{1'b0}}),
            .B_BIST_DIN  (32'd0),
            .B_BIST_BM   (32'd0)
        );
    end
endgenerate

endmodule
