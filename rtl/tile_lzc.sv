// Leading-zero count of a 64-bit word by a balanced tree of pair merges.
module tile_lzc (
  input  logic [63:0] value,
  output logic [5:0]  count,        // 63 when the word is zero
  output logic        zero
);

  localparam int ZERO_BITS = 63;
  localparam int COUNT_BITS = 120;

  // Level l holds 32 >> l nodes, each with an (l+1)-bit count, packed one level after another.
  function automatic int zero_base(input int level);
    int base;
    base = 0;
    for (int j = 0; j < level; j++)
      base = base + (32 >> j);
    return base;
  endfunction

  function automatic int count_base(input int level);
    int base;
    base = 0;
    for (int j = 0; j < level; j++)
      base = base + (32 >> j) * (j + 1);
    return base;
  endfunction

  logic [ZERO_BITS-1:0]  node_zero;
  logic [COUNT_BITS-1:0] node_count;

  // BIT PAIRS
  for (genvar i = 0; i < 32; i++) begin : g_pair
    assign node_zero[i] = ~(value[2*i+1] | value[2*i]);
    assign node_count[i] = ~value[2*i+1];
  end

  // MERGE TREE
  for (genvar level = 1; level < 6; level++) begin : g_level
    localparam int ZERO_HERE = zero_base(level);
    localparam int ZERO_BELOW = zero_base(level - 1);
    localparam int COUNT_HERE = count_base(level);
    localparam int COUNT_BELOW = count_base(level - 1);

    for (genvar i = 0; i < (32 >> level); i++) begin : g_node
      logic             high_zero;
      logic [level-1:0] high_count;
      logic [level-1:0] low_count;

      assign high_zero = node_zero[ZERO_BELOW + 2*i + 1];
      assign high_count = node_count[COUNT_BELOW + (2*i + 1)*level +: level];
      assign low_count = node_count[COUNT_BELOW + 2*i*level +: level];

      assign node_zero[ZERO_HERE + i] = high_zero & node_zero[ZERO_BELOW + 2*i];
      assign node_count[COUNT_HERE + i*(level + 1) +: level + 1] = high_zero ? {1'b1, low_count} : {1'b0, high_count};
    end
  end

  assign count = node_count[COUNT_BITS-6 +: 6];
  assign zero = node_zero[ZERO_BITS-1];

endmodule
