// Four-state reset check of vox: from an all-X start, both resets at their
// minimum length, then no control output may be unknown.
`timescale 1ns/1ps
module vox_xcheck_tb;

  localparam int RST_CYCLES = 8;
  localparam int AXI_RST_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         pt_ready;
  logic         bev_valid;
  logic [127:0] bev_data;
  logic [23:0]  bev_tag;
  logic         bev_last;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         bist_done;
  logic         bist_fail;
  logic [15:0]  scan_out;

  // every input but the clocks and resets held at 0
  vox dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .pt_valid      (1'b0),
    .pt_ready      (pt_ready),
    .pt_data       (48'd0),
    .bev_valid     (bev_valid),
    .bev_ready     (1'b0),
    .bev_data      (bev_data),
    .bev_tag       (bev_tag),
    .bev_last      (bev_last),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // clocks: axi_clk rises on every second rising edge of clk
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  int unknown;

  task automatic check(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $error("%s is unknown at %0t ps, after reset", name, $time);
      end
    end
  endtask

  // Both resets start low and rise at the falling edge of clk after their
  // last rising edge: 8 edges of clk and, in the same time, 4 of axi_clk.
  initial begin
    unknown = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    // registers must start unknown, or the check proves nothing
    #0.25;
    if (!$isunknown({pt_ready, bev_valid, s_axi_awready, s_axi_rvalid, bist_done})) begin
      $fatal(1, "XCHECK FAIL: the outputs are known before the first clock edge, so the start is not X");
    end
    repeat (RST_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("rst_n low for %0d clk edges, axi_rst_n for %0d axi_clk edges", RST_CYCLES, AXI_RST_CYCLES);

    repeat (CHECK_CYCLES) begin
      check("pt_ready", pt_ready);
      check("bev_valid", bev_valid);
      check("bev_last", bev_last);
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rvalid", s_axi_rvalid);
      check("bist_done", bist_done);
      check("bist_fail", bist_fail);
      check("scan_out", scan_out);
      @(negedge clk);
    end

    if (unknown == 0) begin
      $display("XCHECK PASS: control outputs known for %0d clk cycles after reset", CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", unknown);
    end
    $finish;
  end

  // watchdog
  initial begin
    #((RST_CYCLES + CHECK_CYCLES + 100) * 1.0);
    $fatal(1, "XCHECK FAIL: no end after %0t", $time);
  end

endmodule
