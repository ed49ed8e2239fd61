// Partial products of a signed 16-bit value and an unsigned 16-bit factor:
// each byte of the value times each nibble of the factor.
module vox_bin_partial (
  input  logic [15:0]      value,
  input  logic [15:0]      factor,
  output logic [3:0][11:0] low,
  output logic [3:0][11:0] high
);

  logic [11:0] value_low;
  logic [11:0] value_high;

  // the high byte carries the sign
  assign value_low = {4'd0, value[7:0]};
  assign value_high = {{4{value[15]}}, value[15:8]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      low[k] = value_low * {8'd0, factor[4 * k +: 4]};
      high[k] = value_high * {8'd0, factor[4 * k +: 4]};
    end
  end

endmodule
