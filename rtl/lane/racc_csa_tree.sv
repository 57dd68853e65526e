// Carry-save reduction of ROWS addends to one sum row and one carry row
module racc_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Row count after each level of 3:2 compressors
  function automatic int rows_after(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(int level);
    int count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels = 0;
    int count = ROWS;
    while (count > 2) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Carries out of the top bit are dropped, so every sum is modulo 2^WIDTH.
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_at(level);

    logic [COUNT-1:0][WIDTH-1:0] partial;

    if (level == 0) begin : gen_input
      assign partial = rows;
    end else begin : gen_reduce
      localparam int GROUPS = rows_at(level - 1) / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : gen_compressor
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = gen_level[level - 1].partial[3 * group];
        assign y = gen_level[level - 1].partial[3 * group + 1];
        assign z = gen_level[level - 1].partial[3 * group + 2];
        assign partial[2 * group] = x ^ y ^ z;
        assign partial[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar row = 2 * GROUPS; row < COUNT; row++) begin : gen_pass
        assign partial[row] = gen_level[level - 1].partial[row + GROUPS];
      end
    end
  end

  assign sum = gen_level[LEVELS].partial[0];
  assign carry = gen_level[LEVELS].partial[1];

endmodule
