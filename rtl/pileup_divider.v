module pileup_divider #(
  parameter META_BITS = 14,
  parameter ZERO_SKIP = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [META_BITS-1:0] in_meta,
  input  wire        in_exhausted,
  input  wire [15:0] in_remaining,
  input  wire [15:0] in_count,
  input  wire        in_saturated,
  input  wire [15:0] shots,
  output reg         out_valid,
  output reg  [META_BITS-1:0] out_meta,
  output reg         out_clamp,
  output reg         out_saturated,
  output reg  [15:0] out_count
);

  function [3:0] leading_one;
    input [15:0] value;
    integer k;
    begin
      leading_one = 4'd0;
      for (k = 1; k < 16; k = k + 1)
        if (value[k])
          leading_one = k[3:0];
    end
  endfunction

  reg        scaled_valid;
  reg        seed_valid;
  reg        trial_valid;
  reg        error_valid;
  reg        refined_valid;
  reg        reciprocal_valid;
  reg        term_valid;
  reg        partial_valid;
  reg        quotient_valid;
  reg        round_valid;

  // stage valids
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      seed_valid <= 1'b0;
      trial_valid <= 1'b0;
      error_valid <= 1'b0;
      refined_valid <= 1'b0;
      reciprocal_valid <= 1'b0;
      term_valid <= 1'b0;
      partial_valid <= 1'b0;
      quotient_valid <= 1'b0;
      round_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      scaled_valid <= in_valid;
      seed_valid <= scaled_valid;
      trial_valid <= seed_valid;
      error_valid <= trial_valid;
      refined_valid <= error_valid;
      reciprocal_valid <= refined_valid;
      term_valid <= reciprocal_valid;
      partial_valid <= term_valid;
      quotient_valid <= partial_valid;
      round_valid <= quotient_valid;
      out_valid <= round_valid;
    end
  end

  wire scaled_clk;
  wire seed_clk;
  wire trial_clk;
  wire error_clk;
  wire refined_clk;
  wire reciprocal_clk;
  wire term_clk;
  wire partial_clk;
  wire quotient_clk;
  wire round_clk;
  wire out_clk;

  clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (~rst_n | in_valid),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (~rst_n | scaled_valid),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  clock_gate u_trial_gate (
    .clk         (clk),
    .enable      (~rst_n | seed_valid),
    .test_enable (scan_en),
    .gated_clk   (trial_clk)
  );

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (~rst_n | trial_valid),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  clock_gate u_refined_gate (
    .clk         (clk),
    .enable      (~rst_n | error_valid),
    .test_enable (scan_en),
    .gated_clk   (refined_clk)
  );

  clock_gate u_reciprocal_gate (
    .clk         (clk),
    .enable      (~rst_n | refined_valid),
    .test_enable (scan_en),
    .gated_clk   (reciprocal_clk)
  );

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (~rst_n | reciprocal_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (~rst_n | term_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (~rst_n | partial_valid),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  clock_gate u_round_gate (
    .clk         (clk),
    .enable      (~rst_n | quotient_valid),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (~rst_n | round_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // data clocks
  // With ZERO_SKIP (the 1,024-bin build), a bin whose count is 0 leaves the data registers
  // of every stage as they are, since its quotient is 0 whatever its divisor: a flag goes
  // down the stages with the bin's meta, and the output stage writes 0 for it. The valid,
  // meta, clamp and saturation registers keep the stage clocks. In the two-channel workload
  // six of the eight channels read only such bins.
  wire scaled_data_clk;
  wire seed_data_clk;
  wire trial_data_clk;
  wire error_data_clk;
  wire refined_data_clk;
  wire reciprocal_data_clk;
  wire term_data_clk;
  wire partial_data_clk;
  wire quotient_data_clk;
  wire round_data_clk;
  wire round_zero;

  wire [9:0] stage_clks = {round_clk, quotient_clk, partial_clk, term_clk, reciprocal_clk,
                           refined_clk, error_clk, trial_clk, seed_clk, scaled_clk};
  wire [9:0] data_clks;

  assign {round_data_clk, quotient_data_clk, partial_data_clk, term_data_clk, reciprocal_data_clk,
          refined_data_clk, error_data_clk, trial_data_clk, seed_data_clk, scaled_data_clk} = data_clks;

  genvar s;
  generate
    if (ZERO_SKIP) begin : g_zero
      wire [9:0] loads = {quotient_valid, partial_valid, term_valid, reciprocal_valid, refined_valid,
                          error_valid, trial_valid, seed_valid, scaled_valid, in_valid};
      reg  [9:0] zero;
      wire [9:0] zero_in = {zero[8:0], in_count == 16'd0};

      for (s = 0; s < 10; s = s + 1) begin : g_stage
        clock_gate u_data_gate (
          .clk         (clk),
          .enable      (~rst_n | (loads[s] & ~zero_in[s])),
          .test_enable (scan_en),
          .gated_clk   (data_clks[s])
        );

        always @(posedge stage_clks[s] or negedge rst_n) begin
          if (!rst_n)
            zero[s] <= 1'b0;
          else
            zero[s] <= zero_in[s];
        end
      end
      assign round_zero = zero[9];
    end else begin : g_zero
      assign data_clks = stage_clks;
      assign round_zero = 1'b0;
    end
  endgenerate

  // normalization of D
  wire [15:0] divisor = in_exhausted ? 16'd1 : in_remaining;
  wire [3:0]  divisor_exponent = leading_one(divisor);
  wire [15:0] divisor_mantissa = divisor << (4'd15 - divisor_exponent);

  reg [META_BITS-1:0] scaled_meta;
  reg        scaled_clamp;
  reg        scaled_saturated;
  reg [15:0] scaled_count;
  reg [15:0] scaled_mantissa;
  reg [3:0]  scaled_exponent;

  always @(posedge scaled_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_meta <= {META_BITS{1'b0}};
      scaled_clamp <= 1'b0;
      scaled_saturated <= 1'b0;
    end else begin
      scaled_meta <= in_meta;
      scaled_clamp <= in_exhausted;
      scaled_saturated <= in_saturated;
    end
  end

  always @(posedge scaled_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_count <= 16'd0;
      scaled_mantissa <= 16'd0;
      scaled_exponent <= 4'd0;
    end else begin
      scaled_count <= in_count;
      scaled_mantissa <= divisor_mantissa;
      scaled_exponent <= divisor_exponent;
    end
  end

  // seed
  wire [15:0] table_seed;

  seed_rom u_seed_rom (
    .index(scaled_mantissa[14:7]),
    .seed(table_seed)
  );

  reg [META_BITS-1:0] seed_meta;
  reg        seed_clamp;
  reg        seed_saturated;
  reg [15:0] seed_count;
  reg [15:0] seed_mantissa;
  reg [3:0]  seed_exponent;
  reg [15:0] seed_reciprocal;

  always @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_meta <= {META_BITS{1'b0}};
      seed_clamp <= 1'b0;
      seed_saturated <= 1'b0;
    end else begin
      seed_meta <= scaled_meta;
      seed_clamp <= scaled_clamp;
      seed_saturated <= scaled_saturated;
    end
  end

  always @(posedge seed_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_count <= 16'd0;
      seed_mantissa <= 16'd0;
      seed_exponent <= 4'd0;
      seed_reciprocal <= 16'd0;
    end else begin
      seed_count <= scaled_count;
      seed_mantissa <= scaled_mantissa;
      seed_exponent <= scaled_exponent;
      seed_reciprocal <= table_seed;
    end
  end

  // m * R0 by bytes of R0
  reg [META_BITS-1:0] trial_meta;
  reg        trial_clamp;
  reg        trial_saturated;
  reg [15:0] trial_count;
  reg [3:0]  trial_exponent;
  reg [15:0] trial_reciprocal;
  reg [23:0] trial_low;
  reg [23:0] trial_high;

  always @(posedge trial_clk or negedge rst_n) begin
    if (!rst_n) begin
      trial_meta <= {META_BITS{1'b0}};
      trial_clamp <= 1'b0;
      trial_saturated <= 1'b0;
    end else begin
      trial_meta <= seed_meta;
      trial_clamp <= seed_clamp;
      trial_saturated <= seed_saturated;
    end
  end

  always @(posedge trial_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      trial_count <= 16'd0;
      trial_exponent <= 4'd0;
      trial_reciprocal <= 16'd0;
      trial_low <= 24'd0;
      trial_high <= 24'd0;
    end else begin
      trial_count <= seed_count;
      trial_exponent <= seed_exponent;
      trial_reciprocal <= seed_reciprocal;
      trial_low <= seed_mantissa * seed_reciprocal[7:0];
      trial_high <= seed_mantissa * seed_reciprocal[15:8];
    end
  end

  // newton step, (2^32 - T) >> 13
  wire [31:0] trial_product = {8'd0, trial_low} + {trial_high, 8'd0};
  wire [18:0] error_next;
  wire [12:0] unused_error_low;

  assign {error_next, unused_error_low} = 32'd0 - trial_product;

  reg [META_BITS-1:0] error_meta;
  reg        error_clamp;
  reg        error_saturated;
  reg [15:0] error_count;
  reg [3:0]  error_exponent;
  reg [15:0] error_reciprocal;
  reg [18:0] error_high;

  always @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_meta <= {META_BITS{1'b0}};
      error_clamp <= 1'b0;
      error_saturated <= 1'b0;
    end else begin
      error_meta <= trial_meta;
      error_clamp <= trial_clamp;
      error_saturated <= trial_saturated;
    end
  end

  always @(posedge error_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= 16'd0;
      error_exponent <= 4'd0;
      error_reciprocal <= 16'd0;
      error_high <= 19'd0;
    end else begin
      error_count <= trial_count;
      error_exponent <= trial_exponent;
      error_reciprocal <= trial_reciprocal;
      error_high <= error_next;
    end
  end

  // newton step, R0 * Eh in two parts of Eh, and h * N by bytes of N
  reg [META_BITS-1:0] refined_meta;
  reg        refined_clamp;
  reg        refined_saturated;
  reg [3:0]  refined_exponent;
  reg [25:0] refined_low;
  reg [24:0] refined_high;
  reg [23:0] refined_numerator_low;
  reg [23:0] refined_numerator_high;

  always @(posedge refined_clk or negedge rst_n) begin
    if (!rst_n) begin
      refined_meta <= {META_BITS{1'b0}};
      refined_clamp <= 1'b0;
      refined_saturated <= 1'b0;
    end else begin
      refined_meta <= error_meta;
      refined_clamp <= error_clamp;
      refined_saturated <= error_saturated;
    end
  end

  always @(posedge refined_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      refined_exponent <= 4'd0;
      refined_low <= 26'd0;
      refined_high <= 25'd0;
      refined_numerator_low <= 24'd0;
      refined_numerator_high <= 24'd0;
    end else begin
      refined_exponent <= error_exponent;
      refined_low <= error_reciprocal * error_high[9:0];
      refined_high <= error_reciprocal * error_high[18:10];
      refined_numerator_low <= error_count * shots[7:0];
      refined_numerator_high <= error_count * shots[15:8];
    end
  end

  // R1 = (R0 * Eh) >> 14, and P = h * N
  wire [20:0] reciprocal_next;
  wire [13:0] unused_reciprocal_low;

  assign {reciprocal_next, unused_reciprocal_low} = {refined_high, 10'd0} + {9'd0, refined_low};

  reg [META_BITS-1:0] reciprocal_meta;
  reg        reciprocal_clamp;
  reg        reciprocal_saturated;
  reg [3:0]  reciprocal_exponent;
  reg [20:0] reciprocal_value;
  reg [31:0] reciprocal_numerator;

  always @(posedge reciprocal_clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal_meta <= {META_BITS{1'b0}};
      reciprocal_clamp <= 1'b0;
      reciprocal_saturated <= 1'b0;
    end else begin
      reciprocal_meta <= refined_meta;
      reciprocal_clamp <= refined_clamp;
      reciprocal_saturated <= refined_saturated;
    end
  end

  always @(posedge reciprocal_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal_exponent <= 4'd0;
      reciprocal_value <= 21'd0;
      reciprocal_numerator <= 32'd0;
    end else begin
      reciprocal_exponent <= refined_exponent;
      reciprocal_value <= reciprocal_next;
      reciprocal_numerator <= {8'd0, refined_numerator_low} + {refined_numerator_high, 8'd0};
    end
  end

  // Q = P * R1 in four terms, halves of P by halves of R1
  reg [META_BITS-1:0] term_meta;
  reg        term_clamp;
  reg        term_saturated;
  reg [3:0]  term_exponent;
  reg [26:0] term_low_low;
  reg [25:0] term_low_high;
  reg [26:0] term_high_low;
  reg [25:0] term_high_high;

  always @(posedge term_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_meta <= {META_BITS{1'b0}};
      term_clamp <= 1'b0;
      term_saturated <= 1'b0;
    end else begin
      term_meta <= reciprocal_meta;
      term_clamp <= reciprocal_clamp;
      term_saturated <= reciprocal_saturated;
    end
  end

  always @(posedge term_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_exponent <= 4'd0;
      term_low_low <= 27'd0;
      term_low_high <= 26'd0;
      term_high_low <= 27'd0;
      term_high_high <= 26'd0;
    end else begin
      term_exponent <= reciprocal_exponent;
      term_low_low <= reciprocal_numerator[15:0] * reciprocal_value[10:0];
      term_low_high <= reciprocal_numerator[15:0] * reciprocal_value[20:11];
      term_high_low <= reciprocal_numerator[31:16] * reciprocal_value[10:0];
      term_high_high <= reciprocal_numerator[31:16] * reciprocal_value[20:11];
    end
  end

  // Bits of Q below bit 19 count only through the rounding's sticky bit, so the low half
  // keeps its bits from bit 16 up and the OR of the rest.
  wire [36:0] partial_low_next = {term_low_high, 11'd0} + {10'd0, term_low_low};

  reg [META_BITS-1:0] partial_meta;
  reg        partial_clamp;
  reg        partial_saturated;
  reg [3:0]  partial_exponent;
  reg [20:0] partial_low;
  reg        partial_sticky;
  reg [36:0] partial_high;

  always @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_meta <= {META_BITS{1'b0}};
      partial_clamp <= 1'b0;
      partial_saturated <= 1'b0;
    end else begin
      partial_meta <= term_meta;
      partial_clamp <= term_clamp;
      partial_saturated <= term_saturated;
    end
  end

  always @(posedge partial_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_exponent <= 4'd0;
      partial_low <= 21'd0;
      partial_sticky <= 1'b0;
      partial_high <= 37'd0;
    end else begin
      partial_exponent <= term_exponent;
      partial_low <= partial_low_next[36:16];
      partial_sticky <= |partial_low_next[15:0];
      partial_high <= {term_high_high, 11'd0} + {10'd0, term_high_low};
    end
  end

  // Q >> 16, kept from bit 19 up
  wire [36:0] quotient_next = partial_high + {16'd0, partial_low};

  reg [META_BITS-1:0] quotient_meta;
  reg        quotient_clamp;
  reg        quotient_saturated;
  reg [3:0]  quotient_exponent;
  reg [33:0] quotient_upper;
  reg        quotient_sticky;

  always @(posedge quotient_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient_meta <= {META_BITS{1'b0}};
      quotient_clamp <= 1'b0;
      quotient_saturated <= 1'b0;
    end else begin
      quotient_meta <= partial_meta;
      quotient_clamp <= partial_clamp;
      quotient_saturated <= partial_saturated;
    end
  end

  always @(posedge quotient_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient_exponent <= 4'd0;
      quotient_upper <= 34'd0;
      quotient_sticky <= 1'b0;
    end else begin
      quotient_exponent <= partial_exponent;
      quotient_upper <= quotient_next[36:3];
      quotient_sticky <= partial_sticky | (|quotient_next[2:0]);
    end
  end

  // q = Q >> (20 + e) and its rounding bit, to nearest even
  wire [32:0] truncated = quotient_upper[33:1] >> quotient_exponent;
  wire        half_bit = quotient_upper[{2'd0, quotient_exponent}];
  wire [15:0] sticky_mask = ~(16'hffff << quotient_exponent);
  wire        sticky = quotient_sticky | (|(quotient_upper[15:0] & sticky_mask));

  reg [META_BITS-1:0] round_meta;
  reg        round_clamp;
  reg        round_saturated;
  reg [15:0] round_count;
  reg        round_overflow;
  reg        round_up;

  always @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_meta <= {META_BITS{1'b0}};
      round_clamp <= 1'b0;
      round_saturated <= 1'b0;
    end else begin
      round_meta <= quotient_meta;
      round_clamp <= quotient_clamp;
      round_saturated <= quotient_saturated;
    end
  end

  always @(posedge round_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_count <= 16'd0;
      round_overflow <= 1'b0;
      round_up <= 1'b0;
    end else begin
      round_count <= truncated[15:0];
      round_overflow <= |truncated[32:16];
      round_up <= half_bit & (sticky | truncated[0]);
    end
  end

  // clamped to 16 bits
  wire [16:0] rounded = {1'b0, round_count} + {16'd0, round_up};
  wire        saturate = round_overflow | rounded[16];

  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_meta <= {META_BITS{1'b0}};
      out_clamp <= 1'b0;
      out_saturated <= 1'b0;
      out_count <= 16'd0;
    end else begin
      out_meta <= round_meta;
      out_clamp <= round_clamp;
      out_saturated <= round_saturated;
      out_count <= round_zero ? 16'd0 : saturate ? 16'hffff : rounded[15:0];
    end
  end

endmodule
