module seed_rom (
  input  wire [7:0]  index,
  output wire [15:0] seed
);

  // entry i is the reciprocal of the midpoint of its interval, 2^25 / (513 + 2i) rounded
  function integer seed_value;
    input integer entry;
    begin
      seed_value = ((1 << 26) / (513 + 2 * entry) + 1) / 2;
    end
  endfunction

  wire [16*256-1:0] entries;

  genvar entry;
  generate
    for (entry = 0; entry < 256; entry = entry + 1) begin : g_entry
      localparam integer SEED = seed_value(entry);

      assign entries[16*entry +: 16] = SEED[15:0];
    end
  endgenerate

  assign seed = entries[16*index +: 16];

endmodule
