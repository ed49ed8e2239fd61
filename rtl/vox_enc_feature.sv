// Feature stage: bin means and the eight INT8 features of one point at a
// time, through one 32 x 9 multiplier. A point takes 14 multiplier cycles:
// two for each mean (low and high part of the reciprocal), then one for each
// feature. Results land in the feature register of the point's slot in the
// next batch.
module vox_enc_feature #(
  parameter int SLOTS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,

  output logic                    take_ready,
  input  logic                    take,
  input  logic [$clog2(SLOTS)-1:0] take_slot,
  input  logic                    take_close,
  input  logic [55:0]             take_record,
  input  logic [95:0]             take_sums,
  input  logic [16:0]             take_recip,
  input  logic [7:0][7:0]         feat_mul,
  input  logic [7:0][3:0]         feat_shift,

  output logic                    batch_done,
  output logic                    busy,
  output logic [SLOTS-1:0][63:0]  features
);

  localparam int SW = $clog2(SLOTS);

  localparam logic [1:0] KIND_LOW = 2'd0;
  localparam logic [1:0] KIND_HIGH = 2'd1;
  localparam logic [1:0] KIND_FEATURE = 2'd2;

  // point under work
  logic              point_busy;
  logic [3:0]        op;
  logic [SW-1:0]     point_slot;
  logic              point_close;
  logic signed [13:0] point_x;
  logic signed [13:0] point_y;
  logic signed [11:0] point_z;
  logic [7:0]        point_range;
  logic [7:0]        point_intensity;
  logic [2:0][31:0]  point_sums;
  logic [16:0]       point_recip;

  // operand stage
  logic              operand_valid;
  logic [1:0]        operand_kind;
  logic [2:0]        operand_index;
  logic [SW-1:0]     operand_slot;
  logic              operand_close;
  logic [3:0]        operand_shift;
  logic signed [31:0] operand_a;
  logic [8:0]        operand_b;

  // product stage
  logic              product_valid;
  logic [1:0]        product_kind;
  logic [2:0]        product_index;
  logic [SW-1:0]     product_slot;
  logic              product_close;
  logic [3:0]        product_shift;
  logic signed [40:0] product;

  // post stage
  logic signed [40:0] product_low;
  logic signed [49:0] mean_full;
  logic signed [33:0] mean_wide;
  logic signed [24:0] mean_clamped;
  logic [2:0][24:0]  mean;
  logic signed [40:0] feature_shifted;
  logic [7:0]        feature_clamped;

  logic signed [31:0] next_a;
  logic [8:0]        next_b;
  logic [1:0]        next_kind;
  logic [2:0]        next_index;
  logic [2:0]        feature_index;
  logic signed [25:0] offset;

  assign take_ready = !point_busy || op == 4'd13;
  assign busy = point_busy | operand_valid | product_valid;

  // point registers and op counter
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      point_busy <= 1'b0;
      op <= '0;
    end else if (take) begin
      point_busy <= 1'b1;
      op <= '0;
    end else if (point_busy) begin
      op <= op + 4'd1;
      if (op == 4'd13) begin
        point_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      point_slot <= take_slot;
      point_close <= take_close;
      point_x <= take_record[13:0];
      point_y <= take_record[27:14];
      point_z <= take_record[39:28];
      point_range <= take_record[47:40];
      point_intensity <= take_record[55:48];
      point_sums <= take_sums;
      point_recip <= take_recip;
    end
  end

  // operand select: ops 0 to 5 are the means, 6 to 13 the features
  assign feature_index = 3'(op - 4'd6);

  always_comb begin
    next_a = '0;
    next_b = '0;
    next_kind = KIND_FEATURE;
    next_index = feature_index;
    offset = '0;
    if (op < 4'd6) begin
      next_a = point_sums[op[2:1]];
      next_b = op[0] ? {1'b0, point_recip[16:9]} : point_recip[8:0];
      next_kind = op[0] ? KIND_HIGH : KIND_LOW;
      next_index = {1'b0, op[2:1]};
    end else begin
      next_b = {1'b0, feat_mul[feature_index]};
      case (feature_index)
        3'd0: next_a = 32'(point_x);
        3'd1: next_a = 32'(point_y);
        3'd2: next_a = 32'(point_z);
        3'd3: next_a = {24'd0, point_intensity};
        3'd4: next_a = {24'd0, point_range};
        default: begin
          case (feature_index)
            3'd5: offset = 26'(point_x) - 26'($signed(mean[0]));
            3'd6: offset = 26'(point_y) - 26'($signed(mean[1]));
            default: offset = 26'(point_z) - 26'($signed(mean[2]));
          endcase
          next_a = 32'(offset);
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= point_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (point_busy) begin
      operand_a <= next_a;
      operand_b <= next_b;
      operand_kind <= next_kind;
      operand_index <= next_index;
      operand_slot <= point_slot;
      operand_close <= point_close && op == 4'd13;
      operand_shift <= feat_shift[feature_index];
    end
  end

  // multiply
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product <= operand_a * $signed({1'b0, operand_b});
      product_kind <= operand_kind;
      product_index <= operand_index;
      product_slot <= operand_slot;
      product_close <= operand_close;
      product_shift <= operand_shift;
    end
  end

  // means: (S * recip) >>> 16, clamped to 25 bits. The clamp keeps every
  // offset feature exact, since an offset beyond 2^22 saturates anyway.
  assign mean_full = 50'(product_low) + (50'(product) <<< 9);
  assign mean_wide = 34'(mean_full >>> 16);
  assign mean_clamped = mean_wide > 34'sd16777215 ? 25'sd16777215 :
                        mean_wide < -34'sd16777216 ? -25'sd16777216 :
                        25'(mean_wide);

  always_ff @(posedge clk) begin
    if (product_valid && product_kind == KIND_LOW) begin
      product_low <= product;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (product_valid && product_kind == KIND_HIGH && product_index == 3'(c)) begin
        mean[c] <= mean_clamped;
      end
    end
  end

  // features: sat_8(v * mul >>> shift)
  assign feature_shifted = product >>> product_shift;
  assign feature_clamped = feature_shifted > 41'sd127 ? 8'h7F :
                           feature_shifted < -41'sd128 ? 8'h80 :
                           feature_shifted[7:0];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 8; k++) begin
        if (product_valid && product_kind == KIND_FEATURE && product_slot == SW'(s)
            && product_index == 3'(k)) begin
          features[s][8*k +: 8] <= feature_clamped;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      batch_done <= 1'b0;
    end else begin
      batch_done <= product_valid && product_close;
    end
  end

endmodule
