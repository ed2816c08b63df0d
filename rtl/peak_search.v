module peak_search #(
  parameter SUM_WIDTH = 27,
  parameter BIN_BITS = 9
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 in_valid,
  input  wire [BIN_BITS+4:0]  in_meta,
  input  wire                 in_clamp,
  input  wire                 in_saturated,
  input  wire [SUM_WIDTH-1:0] in_sum,
  input  wire [4:0]           separation,
  output reg                  done,
  output reg  [2:0]           done_chan,
  output reg                  clamped,
  output reg                  saturated,
  output wire                 first_found,
  output wire [BIN_BITS-1:0]  first_bin,
  output wire [SUM_WIDTH-2:0] first_score,
  output wire                 second_found,
  output wire [BIN_BITS-1:0]  second_bin,
  output wire [SUM_WIDTH-2:0] second_score
);

  localparam SCORE_WIDTH = SUM_WIDTH - 1;
  localparam LINE = 30;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= in_valid & in_meta[0];
  end

  wire search_clk;

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (~rst_n | in_valid),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  wire [2:0]             in_chan = in_meta[BIN_BITS+4:BIN_BITS+2];
  wire [BIN_BITS-1:0]    in_bin = in_meta[BIN_BITS+1:2];
  wire                   in_first = in_meta[1];
  wire                   positive = !in_sum[SUM_WIDTH-1] & (|in_sum[SUM_WIDTH-2:0]);
  wire [SCORE_WIDTH-1:0] score = in_sum[SCORE_WIDTH-1:0];

  // running values P1 (peak), M (prefix), L (before) and A (after), each read as empty at a
  // channel's first bin
  reg                   peak_found;
  reg [SCORE_WIDTH-1:0] peak_score;
  reg [BIN_BITS-1:0]    peak_bin;
  reg                   prefix_found;
  reg [SCORE_WIDTH-1:0] prefix_score;
  reg [BIN_BITS-1:0]    prefix_bin;
  reg                   before_found;
  reg [SCORE_WIDTH-1:0] before_score;
  reg [BIN_BITS-1:0]    before_bin;
  reg                   after_found;
  reg [SCORE_WIDTH-1:0] after_score;
  reg [BIN_BITS-1:0]    after_bin;

  wire peak_held = peak_found & !in_first;
  wire prefix_held = prefix_found & !in_first;
  wire before_held = before_found & !in_first;
  wire after_held = after_found & !in_first;

  // outputs delayed by the separation
  // The tap is taken on the bin before and registered, so that the compare of M starts at a
  // flop. It holds what the line's entry SEPARATION - 1 will hold on the next bin.
  reg [LINE-1:0]             line_positive;
  reg [SCORE_WIDTH*LINE-1:0] line_score;
  reg                        tap_positive;
  reg [SCORE_WIDTH-1:0]      tap_score;
  reg                        tap_next_positive;
  reg [SCORE_WIDTH-1:0]      tap_next_score;
  integer t;

  always @(*) begin
    tap_next_positive = 1'b0;
    tap_next_score = {SCORE_WIDTH{1'b0}};
    if (separation == 5'd1) begin
      tap_next_positive = positive;
      tap_next_score = score;
    end
    for (t = 0; t < LINE; t = t + 1) begin
      if (separation == t[4:0] + 5'd2) begin
        tap_next_positive = line_positive[t] & !in_first;
        tap_next_score = line_score[SCORE_WIDTH*t +: SCORE_WIDTH];
      end
    end
  end

  wire [BIN_BITS-1:0] tap_bin = in_bin - {{(BIN_BITS-5){1'b0}}, separation};

  // M over bins 0 to b - SEPARATION
  wire                   prefix_take = tap_positive & !in_first & (!prefix_held | (tap_score > prefix_score));
  wire                   prefix_next_found = prefix_take | prefix_held;
  wire [SCORE_WIDTH-1:0] prefix_next_score = prefix_take ? tap_score : prefix_score;
  wire [BIN_BITS-1:0]    prefix_next_bin = prefix_take ? tap_bin : prefix_bin;

  // P1, and A after it
  wire       becomes_peak = positive & (!peak_held | (score > peak_score));
  wire [BIN_BITS:0] after_start = {1'b0, peak_bin} + {{(BIN_BITS-4){1'b0}}, separation};
  wire       after_far = {1'b0, in_bin} >= after_start;
  wire       after_take = !becomes_peak & peak_held & positive & after_far & (!after_held | (score > after_score));

  always @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_found <= 1'b0;
      peak_score <= {SCORE_WIDTH{1'b0}};
      peak_bin <= {BIN_BITS{1'b0}};
      prefix_found <= 1'b0;
      prefix_score <= {SCORE_WIDTH{1'b0}};
      prefix_bin <= {BIN_BITS{1'b0}};
      before_found <= 1'b0;
      before_score <= {SCORE_WIDTH{1'b0}};
      before_bin <= {BIN_BITS{1'b0}};
      after_found <= 1'b0;
      after_score <= {SCORE_WIDTH{1'b0}};
      after_bin <= {BIN_BITS{1'b0}};
      tap_positive <= 1'b0;
      tap_score <= {SCORE_WIDTH{1'b0}};
      clamped <= 1'b0;
      saturated <= 1'b0;
      done_chan <= 3'd0;
    end else begin
      prefix_found <= prefix_next_found;
      prefix_score <= prefix_next_score;
      prefix_bin <= prefix_next_bin;

      if (becomes_peak) begin
        peak_found <= 1'b1;
        peak_score <= score;
        peak_bin <= in_bin;
        before_found <= prefix_next_found;
        before_score <= prefix_next_score;
        before_bin <= prefix_next_bin;
        after_found <= 1'b0;
      end else begin
        peak_found <= peak_held;
        before_found <= before_held;
        if (after_take) begin
          after_found <= 1'b1;
          after_score <= score;
          after_bin <= in_bin;
        end else begin
          after_found <= after_held;
        end
      end

      tap_positive <= tap_next_positive;
      tap_score <= tap_next_score;

      clamped <= in_clamp | (clamped & !in_first);
      saturated <= in_saturated | (saturated & !in_first);
      done_chan <= in_chan;
    end
  end

  // delay line in groups of five entries
  // With 1,024 bins the readout weighs twice as much in a frame, so each group shifts only
  // while SEPARATION reaches into it. A group past the tap holds stale outputs, which are
  // never read, and its first bin of a channel comes through the groups before it.
  localparam GROUP = 5;
  genvar g;
  generate
    if (BIN_BITS >= 10) begin : g_line
      for (g = 0; g < LINE / GROUP; g = g + 1) begin : g_group
        wire group_clk;

        clock_gate u_group_gate (
          .clk         (clk),
          .enable      (~rst_n | (in_valid & (separation >= GROUP * g + 2))),
          .test_enable (scan_en),
          .gated_clk   (group_clk)
        );

        always @(posedge group_clk or negedge rst_n) begin
          if (!rst_n) begin
            line_positive[GROUP*g +: GROUP] <= {GROUP{1'b0}};
            line_score[SCORE_WIDTH*GROUP*g +: SCORE_WIDTH*GROUP] <= {SCORE_WIDTH*GROUP{1'b0}};
          end else if (g == 0) begin
            line_positive[GROUP-1:0] <= {line_positive[GROUP-2:0] & {(GROUP-1){!in_first}}, positive};
            line_score[SCORE_WIDTH*GROUP-1:0] <= {line_score[SCORE_WIDTH*(GROUP-1)-1:0], score};
          end else begin
            line_positive[GROUP*g +: GROUP] <= line_positive[GROUP*g-1 +: GROUP] & {GROUP{!in_first}};
            line_score[SCORE_WIDTH*GROUP*g +: SCORE_WIDTH*GROUP] <= line_score[SCORE_WIDTH*(GROUP*g-1) +: SCORE_WIDTH*GROUP];
          end
        end
      end
    end else begin : g_line
      always @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
          line_positive <= {LINE{1'b0}};
          line_score <= {SCORE_WIDTH*LINE{1'b0}};
        end else begin
          line_positive <= {line_positive[LINE-2:0] & {(LINE-1){!in_first}}, positive};
          line_score <= {line_score[SCORE_WIDTH*(LINE-1)-1:0], score};
        end
      end
    end
  endgenerate

  // peak 2: L wins a tie, being earlier
  wire before_wins = before_found & (!after_found | (before_score >= after_score));

  assign first_found = peak_found;
  assign first_bin = peak_found ? peak_bin : {BIN_BITS{1'b0}};
  assign first_score = peak_found ? peak_score : {SCORE_WIDTH{1'b0}};

  assign second_found = before_wins | after_found;
  assign second_bin = before_wins ? before_bin : (after_found ? after_bin : {BIN_BITS{1'b0}});
  assign second_score = before_wins ? before_score : (after_found ? after_score : {SCORE_WIDTH{1'b0}});

endmodule
