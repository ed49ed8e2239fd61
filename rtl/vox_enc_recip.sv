// Reciprocal of a bin count, floor(65536 / N), by radix-4 restoring division
// in nine cycles. Counts above 65,536 give zero.
module vox_enc_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [31:0] count,
  output logic        done,
  output logic [16:0] recip
);

  logic        active;
  logic [3:0]  step;
  logic [16:0] divisor;
  logic [18:0] divisor_3;
  logic        too_large;
  logic [16:0] remainder;
  logic [16:0] quotient;
  logic [18:0] partial;
  logic [18:0] divisor_2;
  logic [1:0]  digit;
  logic [18:0] subtrahend;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      active <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else if (start) begin
      active <= 1'b1;
      done <= 1'b0;
      step <= '0;
    end else if (active) begin
      step <= step + 4'd1;
      if (step == 4'd8) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // The dividend 65536 has its only set bit in the first digit pair.
  assign partial = {remainder, step == 4'd0 ? 2'b01 : 2'b00};
  assign divisor_2 = {1'b0, divisor, 1'b0};

  always_comb begin
    if (partial >= divisor_3) begin
      digit = 2'd3;
      subtrahend = divisor_3;
    end else if (partial >= divisor_2) begin
      digit = 2'd2;
      subtrahend = divisor_2;
    end else if (partial >= 19'(divisor)) begin
      digit = 2'd1;
      subtrahend = 19'(divisor);
    end else begin
      digit = 2'd0;
      subtrahend = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= count[16:0];
      divisor_3 <= 19'(count[16:0]) + {1'b0, count[16:0], 1'b0};
      too_large <= |count[31:17];
      remainder <= '0;
    end else if (active) begin
      remainder <= 17'(partial - subtrahend);
      quotient <= {quotient[14:0], digit};
    end
  end

  assign recip = too_large ? 17'd0 : quotient;

endmodule
