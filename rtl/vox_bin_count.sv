// Number of set bits among the 64 ring-edge compares, as an adder tree.
module vox_bin_count (
  input  logic [63:0] hits,
  output logic [6:0]  count
);

  logic [31:0][1:0] level1;
  logic [15:0][2:0] level2;
  logic [7:0][3:0]  level3;
  logic [3:0][4:0]  level4;
  logic [1:0][5:0]  level5;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      level1[k] = 2'(hits[2 * k]) + 2'(hits[2 * k + 1]);
    end
    for (int k = 0; k < 16; k++) begin
      level2[k] = 3'(level1[2 * k]) + 3'(level1[2 * k + 1]);
    end
    for (int k = 0; k < 8; k++) begin
      level3[k] = 4'(level2[2 * k]) + 4'(level2[2 * k + 1]);
    end
    for (int k = 0; k < 4; k++) begin
      level4[k] = 5'(level3[2 * k]) + 5'(level3[2 * k + 1]);
    end
    for (int k = 0; k < 2; k++) begin
      level5[k] = 6'(level4[2 * k]) + 6'(level4[2 * k + 1]);
    end
    count = 7'(level5[0]) + 7'(level5[1]);
  end

endmodule
