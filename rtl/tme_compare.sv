// Four masked comparators on the entries of one slot read.
module tme_compare (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         launch_valid,
  input  logic         launch_again,  // the walk in cycle B steps on with its own key
  input  logic [111:0] launch_key,
  input  logic [711:0] fields,       // compared fields of entries 0 to 3, cycle A
  input  logic [3:0]   mask,         // entry valid bits of the slot, cycle A
  output logic [3:0]   match_q,      // cycle B
  output logic         any_q         // some valid entry matches, cycle B
);

  logic         key_clk;
  logic         compared;
  logic         previous_clk;
  logic [111:0] key;
  logic [111:0] key_previous;  // key of the walk in cycle B
  logic [63:0]  key_match;
  logic [31:0]  key_source;
  logic [15:0]  key_context;
  logic [3:0]   match;

  // KEY REGISTER
  tme_icg u_key_icg (
    .clk         (clk),
    .enable      (launch_valid),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= launch_again ? key_previous : launch_key;
  end

  always_ff @(posedge clk) begin
    compared <= launch_valid;
  end

  tme_icg u_previous_icg (
    .clk         (clk),
    .enable      (compared),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    key_previous <= key;
  end

  assign key_match = key[63:0];
  assign key_source = key[95:64];
  assign key_context = key[111:96];

  // COMPARATORS
  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic [63:0] entry_match;
    logic [63:0] entry_ignore;
    logic [31:0] entry_source;
    logic [15:0] entry_context;
    logic        any_source;
    logic        any_context;
    logic        bits_equal;
    logic        source_equal;
    logic        context_equal;

    assign entry_match = fields[178*k +: 64];
    assign entry_ignore = fields[178*k + 64 +: 64];
    assign entry_source = fields[178*k + 128 +: 32];
    assign entry_context = fields[178*k + 160 +: 16];
    assign any_source = fields[178*k + 176];
    assign any_context = fields[178*k + 177];

    assign bits_equal = ((key_match ^ entry_match) & ~entry_ignore) == 64'd0;
    assign source_equal = any_source | (key_source == entry_source);
    assign context_equal = any_context | (key_context == entry_context);
    assign match[k] = bits_equal & source_equal & context_equal;
  end

  always_ff @(posedge clk) begin
    match_q <= match;
    any_q <= |(match & mask);
  end

endmodule
