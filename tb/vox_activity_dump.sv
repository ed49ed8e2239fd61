// Value dump of one window of a netlist run, bound into vox

// The kit's cell models set a 10 ps precision, which the testbench would
// inherit, and a 0.909 ns clock would then run at 0.900 ns. This file goes
// ahead of the testbench to give it 1 ps.
`timescale 1ns/1ps

module vox_activity_dump (
  input logic clk,
  input logic bist_start,
  input logic bist_done,
  input logic bist_fail
);

  string  file;
  string  window;
  longint from_cycle;
  longint cycle;
  longint start_cycle;
  logic   start_before;
  logic   done_before;
  logic   dumping;

  initial begin
    cycle = 0;
    start_cycle = -1;
    start_before = 1'b0;
    done_before = 1'b0;
    dumping = 1'b0;
    if (!$value$plusargs("activity_vcd=%s", file)) begin
      file = "activity.vcd";
    end
    if (!$value$plusargs("activity_window=%s", window)) begin
      window = "bist";
    end
    if (window == "idle" && !$value$plusargs("activity_from=%d", from_cycle)) begin
      $fatal(1, "ACTIVITY the idle window needs +activity_from=CYCLE");
    end
    if (window != "idle" && window != "bist") begin
      $fatal(1, "ACTIVITY unknown window %s", window);
    end
  end

  task automatic open_dump();
    $dumpfile(file);
    $dumpvars(0, vox_tb.dut);
    dumping = 1'b1;
  endtask

  task automatic close_dump(input string text);
    $dumpflush;
    $display("ACTIVITY WINDOW %s %s", window, text);
    $finish;
  endtask

  // Cycles count rising clk edges from time zero, so both windows of one
  // seed and netlist are placed by the same count.
  always @(posedge clk) begin
    cycle = cycle + 1;

    // idle: from a given cycle until the BIST start, which must come exactly
    // where the BIST window's run saw it
    if (window == "idle") begin
      if (bist_start === 1'b1 && start_before !== 1'b1) begin
        if (!dumping) begin
          $fatal(1, "ACTIVITY bist_start rose at cycle %0d, before the idle window from %0d", cycle, from_cycle);
        end
        close_dump($sformatf("cycles %0d to %0d, %0d cycles, time %0t", from_cycle, cycle, cycle - from_cycle, $time));
      end else if (cycle == from_cycle) begin
        open_dump();
      end
    end

    // bist: from the rise of bist_start until the rise of bist_done
    if (window == "bist") begin
      if (bist_start === 1'b1 && start_before !== 1'b1 && !dumping) begin
        start_cycle = cycle;
        open_dump();
      end else if (dumping && bist_done === 1'b1 && done_before !== 1'b1) begin
        if (bist_fail !== 1'b0) begin
          $fatal(1, "ACTIVITY bist_fail %b at bist_done", bist_fail);
        end
        close_dump($sformatf("cycles %0d to %0d, %0d cycles, time %0t", start_cycle, cycle, cycle - start_cycle, $time));
      end
    end

    start_before = bist_start;
    done_before = bist_done;
  end

endmodule

bind vox vox_activity_dump u_activity_dump (
  .clk        (clk),
  .bist_start (bist_start),
  .bist_done  (bist_done),
  .bist_fail  (bist_fail)
);
