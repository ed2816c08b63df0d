module matched_filter #(
  parameter FILTER_TAPS = 8,
  parameter META_BITS = 14,
  parameter SUM_WIDTH = 27
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     scan_en,
  input  wire                     in_valid,
  input  wire [META_BITS-1:0]     in_meta,
  input  wire                     in_clamp,
  input  wire                     in_saturated,
  input  wire [15:0]              in_count,
  input  wire [FILTER_TAPS*8-1:0] weights,
  output reg                      out_valid,
  output reg  [META_BITS-1:0]     out_meta,
  output reg                      out_clamp,
  output reg                      out_saturated,
  output reg  [SUM_WIDTH-1:0]     out_sum
);

  localparam PAIRS = (FILTER_TAPS + 1) / 2;

  reg product_valid;
  reg pair_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      pair_valid <= product_valid;
      out_valid <= pair_valid;
    end
  end

  wire product_clk;
  wire pair_clk;
  wire sum_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (~rst_n | in_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (~rst_n | product_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (~rst_n | pair_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // window of x(b) .. x(b - FILTER_TAPS + 1); the history is emptied after a channel's last
  // bin, so the next channel starts clear and the first-bin mark stays off the multipliers
  reg  [16*(FILTER_TAPS-1)-1:0] history;
  wire [16*FILTER_TAPS-1:0]     window = {history, in_count};
  wire                          in_last = in_meta[0];

  // products w(k) * x(b - k)
  wire [24*FILTER_TAPS-1:0] product_next;

  genvar k;
  generate
    for (k = 0; k < FILTER_TAPS; k = k + 1) begin : g_product
      wire signed [7:0]  weight = weights[8*k +: 8];
      wire signed [16:0] count = {1'b0, window[16*k +: 16]};
      wire signed [23:0] weighted = weight * count;
      assign product_next[24*k +: 24] = weighted;
    end
  endgenerate

  reg [META_BITS-1:0]               product_meta;
  reg                      product_clamp;
  reg                      product_saturated;
  reg [24*FILTER_TAPS-1:0] product;

  always @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= {16*(FILTER_TAPS-1){1'b0}};
      product_meta <= {META_BITS{1'b0}};
      product_clamp <= 1'b0;
      product_saturated <= 1'b0;
      product <= {24*FILTER_TAPS{1'b0}};
    end else begin
      history <= in_last ? {16*(FILTER_TAPS-1){1'b0}} : window[16*(FILTER_TAPS-1)-1:0];
      product_meta <= in_meta;
      product_clamp <= in_clamp;
      product_saturated <= in_saturated;
      product <= product_next;
    end
  end

  // products summed in pairs
  wire [25*PAIRS-1:0] pair_next;

  generate
    for (k = 0; k < PAIRS; k = k + 1) begin : g_pair
      wire [23:0] even_product = product[48*k +: 24];
      if (2*k + 1 < FILTER_TAPS) begin : g_odd
        wire [23:0] odd_product = product[48*k+24 +: 24];
        assign pair_next[25*k +: 25] = {even_product[23], even_product} + {odd_product[23], odd_product};
      end else begin : g_single
        assign pair_next[25*k +: 25] = {even_product[23], even_product};
      end
    end
  endgenerate

  reg [META_BITS-1:0]         pair_meta;
  reg                pair_clamp;
  reg                pair_saturated;
  reg [25*PAIRS-1:0] pair_sum;

  always @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_meta <= {META_BITS{1'b0}};
      pair_clamp <= 1'b0;
      pair_saturated <= 1'b0;
      pair_sum <= {25*PAIRS{1'b0}};
    end else begin
      pair_meta <= product_meta;
      pair_clamp <= product_clamp;
      pair_saturated <= product_saturated;
      pair_sum <= pair_next;
    end
  end

  // y(b)
  reg [SUM_WIDTH-1:0] total;
  integer j;

  always @(*) begin
    total = {SUM_WIDTH{1'b0}};
    for (j = 0; j < PAIRS; j = j + 1)
      total = total + {{(SUM_WIDTH-25){pair_sum[25*j+24]}}, pair_sum[25*j +: 25]};
  end

  always @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_meta <= {META_BITS{1'b0}};
      out_clamp <= 1'b0;
      out_saturated <= 1'b0;
      out_sum <= {SUM_WIDTH{1'b0}};
    end else begin
      out_meta <= pair_meta;
      out_clamp <= pair_clamp;
      out_saturated <= pair_saturated;
      out_sum <= total;
    end
  end

endmodule
