module result_stream (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        push,
  input  wire [63:0] push_data,
  output wire [4:0]  free_words,
  output wire        res_valid,
  output wire [63:0] res_data,
  input  wire        res_ready
);

  // the output register is one of the 16 words
  localparam ENTRIES = 15;

  reg [4:0] held;
  reg       output_valid;

  wire pop = output_valid & res_ready;
  wire entries_used = |held[4:1];
  wire refill = pop & entries_used;
  wire bypass = push & (!output_valid | (pop & !entries_used));
  wire store = push & !bypass;
  wire load_output = refill | bypass;

  // ungated, so that they can open the FIFO gate
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 5'd0;
      output_valid <= 1'b0;
    end else begin
      held <= held + {4'd0, push} - {4'd0, pop};
      output_valid <= load_output | (output_valid & !pop);
    end
  end

  assign free_words = 5'd16 - held;
  assign res_valid = output_valid;

  // open during reset as well, so that the storage sees a reset that is low from time zero
  wire fifo_clk;

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (~rst_n | push | (held != 5'd0)),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  reg [3:0] write_pointer;
  reg [3:0] read_pointer;

  always @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (store)
        write_pointer <= (write_pointer == ENTRIES - 1) ? 4'd0 : write_pointer + 4'd1;
      if (refill)
        read_pointer <= (read_pointer == ENTRIES - 1) ? 4'd0 : read_pointer + 4'd1;
    end
  end

  // storage, one leaf gate per entry; the entry at write_pointer is free whenever a push can
  // come, so it takes every push and res_ready stays off the entry gates
  wire [64*ENTRIES-1:0] entries;

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire       entry_clk;
      reg [63:0] entry_data;

      clock_gate u_entry_gate (
        .clk         (fifo_clk),
        .enable      (~rst_n | (push & (write_pointer == entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
          entry_data <= 64'd0;
        else
          entry_data <= push_data;
      end

      assign entries[64*entry +: 64] = entry_data;
    end
  endgenerate

  reg [63:0] head;
  integer    k;

  always @(*) begin
    head = 64'd0;
    for (k = 0; k < ENTRIES; k = k + 1)
      if (read_pointer == k[3:0])
        head = entries[64*k +: 64];
  end

  // output register; it loads from the entries whenever they hold a word, so res_ready
  // reaches only the gate enable and not the data select
  wire       output_clk;
  reg [63:0] output_data;

  clock_gate u_output_gate (
    .clk         (fifo_clk),
    .enable      (~rst_n | load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n)
      output_data <= 64'd0;
    else if (entries_used)
      output_data <= head;
    else
      output_data <= push_data;
  end

  assign res_data = output_data;

endmodule
