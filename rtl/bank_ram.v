module bank_ram #(
  parameter integer BIN_BITS = 9
) (
  input  wire        clk,
  input  wire        read_enable,
  input  wire [BIN_BITS-1:0] read_address,
  output wire [15:0] read_data,
  input  wire        write_enable,
  input  wire [BIN_BITS-1:0] write_address,
  input  wire [15:0] write_data
);

  wire [15:0] unused_b_data;

  // port A reads, port B writes
  // The macro follows the build's define rather than BIN_BITS, so that the
  // instance keeps its path in both builds.
`ifdef TOF_HIST_1K
  RM_IHPSG13_2P_1024x16_c2_bm_bist u_sram (
`else
  RM_IHPSG13_2P_512x16_c2_bm_bist u_sram (
`endif
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (16'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (16'hffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({BIN_BITS{1'b0}}),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_b_data),
    .B_BM        (16'hffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ({BIN_BITS{1'b0}}),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

endmodule
