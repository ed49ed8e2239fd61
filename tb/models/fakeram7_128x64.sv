// Simulation model of the kit's 128 x 64 single-port SRAM, with one
// injectable stuck bit (see vox_sram_fault). Unwritten words read as X.
module fakeram7_128x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [6:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] mem [0:127];
  int number = -1;

  initial begin
    number = vox_sram_fault::macro_number($sformatf("%m"));
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (number == vox_sram_fault::stuck_macro) begin
        rd_out[vox_sram_fault::stuck_bit] <= vox_sram_fault::stuck_value;
      end
    end
  end

endmodule
