// Number of set bits among 16 ring-edge compares, as an adder tree.
module vox_bin_count (
  input  logic [15:0] hits,
  output logic [4:0]  count
);

  logic [7:0][1:0] level1;
  logic [3:0][2:0] level2;
  logic [1:0][3:0] level3;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      level1[k] = 2'(hits[2 * k]) + 2'(hits[2 * k + 1]);
    end
    for (int k = 0; k < 4; k++) begin
      level2[k] = 3'(level1[2 * k]) + 3'(level1[2 * k + 1]);
    end
    for (int k = 0; k < 2; k++) begin
      level3[k] = 4'(level2[2 * k]) + 4'(level2[2 * k + 1]);
    end
    count = 5'(level3[0]) + 5'(level3[1]);
  end

endmodule
