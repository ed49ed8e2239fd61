// Requantization and ReLU for two point slots, which take turns: the even
// slot enters stage 1 one cycle before the odd one.
module vox_enc_requant #(
  parameter bit HAS_ODD = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_even,
  input  logic [31:0] acc_even,
  input  logic [31:0] acc_odd,
  input  logic [15:0] mult,
  input  logic [5:0]  shift,
  output logic [6:0]  y
);

  logic               odd_turn;
  logic               load_1;
  logic               load_2;
  logic signed [31:0] acc_pick;
  logic signed [39:0] product_low;
  logic signed [39:0] product_high;
  logic [5:0]         shift_1;
  logic signed [47:0] product;
  logic [5:0]         shift_2;
  logic [46:0]        shifted;
  logic               saturate;

  // Local turn flags keep the select fanout off the multiplier path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_turn <= 1'b0;
      load_2 <= 1'b0;
    end else begin
      odd_turn <= load_even && HAS_ODD;
      load_2 <= load_1;
    end
  end

  assign load_1 = load_even || odd_turn;
  assign acc_pick = odd_turn ? acc_odd : acc_even;

  // stage 1: two 32 x 8 products
  always_ff @(posedge clk) begin
    if (load_1) begin
      product_low <= acc_pick * $signed({1'b0, mult[7:0]});
      product_high <= acc_pick * $signed({1'b0, mult[15:8]});
      shift_1 <= shift;
    end
  end

  // stage 2: full product
  always_ff @(posedge clk) begin
    if (load_2) begin
      product <= 48'(product_low) + (48'(product_high) <<< 8);
      shift_2 <= shift_1;
    end
  end

  // stage 3: shift and clamp to 0..127
  assign shifted = product[46:0] >> shift_2;
  assign saturate = |shifted[46:7];
  assign y = product[47] ? 7'd0 : saturate ? 7'd127 : shifted[6:0];

endmodule
