// One settings register behind its own clock gate.
module vox_regs_word #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             test_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] q
);

  logic             gated_clk;
  logic [WIDTH-1:0] q_n;

  vox_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (load),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  // The kit's flip-flops have only an inverted output. Storing the word
  // inverted puts the inverter on the write data, which every word shares,
  // instead of behind each of the 2,442 bank bits.
  always_ff @(posedge gated_clk) begin
    q_n <= ~data;
  end

  assign q = ~q_n;

endmodule
