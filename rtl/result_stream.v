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

  // Every next value is formed for res_ready high (popped) and low (kept), and
  // res_ready only selects on the D side, to keep it short and off the gate
  // enables. The popped values take a pop only where the output register is full.
  wire entries_used = |held[4:1];
  wire [4:0] held_kept = held + {4'd0, push};
  wire [4:0] held_popped = held_kept - {4'd0, output_valid};
  wire valid_kept = output_valid | push;
  wire valid_popped = output_valid ? (entries_used | push) : push;

  // ungated, so that they can open the FIFO gate
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 5'd0;
      output_valid <= 1'b0;
    end else begin
      held <= res_ready ? held_popped : held_kept;
      output_valid <= res_ready ? valid_popped : valid_kept;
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

  reg  [3:0] write_pointer;
  reg  [3:0] read_pointer;
  wire [3:0] write_next = (write_pointer == ENTRIES - 1) ? 4'd0 : write_pointer + 4'd1;
  wire [3:0] read_next = (read_pointer == ENTRIES - 1) ? 4'd0 : read_pointer + 4'd1;

  // A push is stored unless it goes straight to the output register, which it
  // does when that register is empty or is emptied by a pop with no entry left.
  wire store_kept = push & output_valid;
  wire store_popped = push & output_valid & entries_used;
  wire refill_popped = output_valid & entries_used;

  always @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      write_pointer <= (res_ready ? store_popped : store_kept) ? write_next : write_pointer;
      read_pointer <= (res_ready & refill_popped) ? read_next : read_pointer;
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

  // output register, its gate open whenever a load can come
  wire        output_clk;
  reg  [63:0] output_data;
  wire [63:0] next_word = entries_used ? head : push_data;
  wire        load_kept = ~output_valid & push;
  wire        load_popped = output_valid ? (entries_used | push) : push;
  wire [63:0] word_kept = load_kept ? next_word : output_data;
  wire [63:0] word_popped = load_popped ? next_word : output_data;

  clock_gate u_output_gate (
    .clk         (fifo_clk),
    .enable      (~rst_n | push | entries_used),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n)
      output_data <= 64'd0;
    else
      output_data <= res_ready ? word_popped : word_kept;
  end

  assign res_data = output_data;

endmodule
