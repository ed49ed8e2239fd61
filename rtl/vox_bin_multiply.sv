// Pipelined (value * factor) >>> 15 for a signed 16-bit value and an unsigned
// 16-bit factor. Byte by nibble products are registered first, then the four
// byte by byte products, then the carries of the middle byte column and the
// upper half in two pieces, so no step holds an add wider than 12 bits. The
// output joins the pieces with a short add, and the next register saturates.
module vox_bin_multiply (
  input  logic               clk,
  input  logic [2:0]         load,
  input  logic [15:0]        value,
  input  logic [15:0]        factor,
  output logic signed [16:0] product
);

  // byte by nibble
  logic [3:0][11:0] partial_low;
  logic [3:0][11:0] partial_high;
  logic [3:0][11:0] nibble_low;
  logic [3:0][11:0] nibble_high;

  vox_bin_partial u_partial (
    .value  (value),
    .factor (factor),
    .low    (partial_low),
    .high   (partial_high)
  );

  always_ff @(posedge clk) begin
    if (load[0]) begin
      nibble_low <= partial_low;
      nibble_high <= partial_high;
    end
  end

  // byte by byte, low and high byte of the value times low and high byte of
  // the factor
  logic [15:0] low_low;
  logic [7:0]  low_low_upper;
  logic [15:0] low_high;
  logic [15:0] high_low;
  logic [15:0] high_high;

  // the low byte of low by low lies below bit 15, so only its carry is kept
  assign low_low = {4'd0, nibble_low[0]} + {nibble_low[1], 4'd0};

  always_ff @(posedge clk) begin
    if (load[1]) begin
      low_low_upper <= low_low[15:8];
      low_high <= {4'd0, nibble_low[2]} + {nibble_low[3], 4'd0};
      high_low <= {{4{nibble_high[0][11]}}, nibble_high[0]} + {nibble_high[1], 4'd0};
      high_high <= {{4{nibble_high[2][11]}}, nibble_high[2]} + {nibble_high[3], 4'd0};
    end
  end

  // middle byte column, and the upper half as a low byte with its carries
  // and a high byte, so no carry runs through more than 10 bits here
  logic [9:0] middle;
  logic [2:0] middle_top;
  logic [9:0] upper_low;
  logic [7:0] upper_high;
  logic [15:0] upper;

  assign middle = 10'(low_low_upper) + 10'(low_high[7:0]) + 10'(high_low[7:0]);

  always_ff @(posedge clk) begin
    if (load[2]) begin
      middle_top <= middle[9:7];
      upper_low <= 10'(high_high[7:0]) + 10'(low_high[15:8]) + 10'(high_low[15:8]);
      upper_high <= high_high[15:8] - {7'd0, high_low[15]};
    end
  end

  assign upper = {upper_high, 8'd0} + {6'd0, upper_low} + {14'd0, middle_top[2:1]};
  assign product = {upper, middle_top[0]};

endmodule
