// One point slot of the encoder: four 8 x 8 multipliers used for two cycles
// per channel, then the bias add.
module vox_enc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        half0,
  input  logic        acc_load,
  input  logic [31:0] weights,
  input  logic [63:0] features,
  input  logic [31:0] bias,
  output logic [31:0] acc
);

  logic                half1;
  logic [3:0][7:0]     feature_pick;
  logic signed [15:0]  product [4];
  logic signed [17:0]  half_sum;
  logic signed [17:0]  first_sum;
  logic signed [18:0]  channel_sum;

  // A local copy of the second-half flag keeps the select fanout small.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half1 <= 1'b0;
    end else begin
      half1 <= half0;
    end
  end

  // features 0 to 3 in the first cycle, 4 to 7 in the second
  assign feature_pick = half1 ? features[63:32] : features[31:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product[k] = $signed(weights[8*k +: 8]) * $signed(feature_pick[k]);
    end
  end

  assign half_sum = 18'(product[0]) + 18'(product[1]) + 18'(product[2]) + 18'(product[3]);

  always_ff @(posedge clk) begin
    if (half0) begin
      first_sum <= half_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (half1) begin
      channel_sum <= 19'(first_sum) + 19'(half_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (acc_load) begin
      acc <= bias + 32'(channel_sum);
    end
  end

endmodule
