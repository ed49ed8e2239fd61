// Scan shift through the 16 chains of a stitched vox netlist: a random
// pattern goes into every scan_in and must leave scan_out after the chain's
// length, inverted where the chain holds an odd number of inversions.
`timescale 1ns/1ps
module vox_scan_tb;

  localparam int CHAINS = 16;
  localparam int CHECK_BITS = 256;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 10.0;

  logic         clk;
  logic         axi_clk;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // functional inputs held at rest; resets off, so only the shift moves
  vox dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .pt_valid      (1'b0),
    .pt_ready      (),
    .pt_data       (48'd0),
    .bev_valid     (),
    .bev_ready     (1'b0),
    .bev_data      (),
    .bev_tag       (),
    .bev_last      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (16'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .bist_start    (1'b0),
    .bist_done     (),
    .bist_fail     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks run at the shift period, in phase
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end
  assign axi_clk = clk;

  // chain lengths and inversions, from the netlist's trace
  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;

  initial begin
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", i), length[i])
          || !$value$plusargs($sformatf("invert_%0d=%%d", i), invert[i])) begin
        $fatal(1, "SCAN SIM FAIL: no +length_%0d or +invert_%0d", i, i);
      end
      if (length[i] < 1 || length[i] + CHECK_BITS > MAX_CYCLES) begin
        $fatal(1, "SCAN SIM FAIL: chain %0d length %0d out of range", i, length[i]);
      end
      cycles = (length[i] + CHECK_BITS > cycles) ? length[i] + CHECK_BITS : cycles;
    end
  end

  // Cycle c drives pattern[c] into the rising edge of cycle c, and the rising
  // edge of cycle c + length - 1 puts it on scan_out, which is sampled at the
  // falling edge that follows.
  logic [15:0] pattern [MAX_CYCLES];
  int errors [CHAINS];

  initial begin
    for (int c = 0; c < MAX_CYCLES; c++) begin
      pattern[c] = 16'($urandom);
    end
    scan_in = pattern[0];
    #1;
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        int first;
        first = c - length[i] + 1;
        if (first >= 0 && scan_out[i] !== (pattern[first][i] ^ invert[i])) begin
          errors[i]++;
          if (errors[i] <= 3) begin
            $error("chain %0d: scan_out is %b in cycle %0d, expected %b", i, scan_out[i], c,
                   pattern[first][i] ^ invert[i]);
          end
        end
      end
      scan_in = pattern[c + 1];
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: %0d flops, %0d of %0d bits wrong", i, length[i], errors[i], cycles - length[i] + 1);
    end
    if (errors.sum() == 0) begin
      $display("SCAN SIM PASS: %0d chains shifted %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SIM FAIL: %0d bits wrong", errors.sum());
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * (MAX_CYCLES + 10));
    $fatal(1, "SCAN SIM FAIL: no end after %0t", $time);
  end

endmodule
