// Occupancy bitmaps of the two fill lanes, 256 bins each, in rows of 16.
module vox_win_bitmap (
  input  logic       clk,
  input  logic       clear,
  input  logic       clear_lane,
  input  logic       mark,
  input  logic       lane,
  input  logic [7:0] bin,
  output logic       occupied
);

  logic [1:0][15:0][15:0] bits;
  logic [15:0]            column;

  always_comb begin
    column = '0;
    column[bin[3:0]] = 1'b1;
  end

  // A row loads only when it is cleared or marked, so each row gets its own
  // clock gate.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 16; r++) begin
        if (clear && clear_lane == 1'(l)) begin
          bits[l][r] <= '0;
        end else if (mark && lane == 1'(l) && bin[7:4] == 4'(r)) begin
          bits[l][r] <= bits[l][r] | column;
        end
      end
    end
  end

  assign occupied = bits[lane][bin[7:4]][bin[3:0]];

endmodule
