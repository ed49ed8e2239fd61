`timescale 1ns/1ps

// Clock edges at one SRAM macro against the cycles in which it is requested
module vox_gate_monitor (
  input logic macro_clk,
  input logic request
);

  longint edges;
  longint requests;
  longint cycles;
  longint unknown_edges;
  longint unknown_requests;
  longint extra_edges;
  longint missed_edges;
  longint cycle_edges;
  bit     requested;
  bit     pending;
  logic   last_clk;
  bit     reset_low;
  bit     reset_done;
  bit     counting;

  initial begin
    edges = 0;
    requests = 0;
    cycles = 0;
    unknown_edges = 0;
    unknown_requests = 0;
    extra_edges = 0;
    missed_edges = 0;
    cycle_edges = 0;
    requested = 1'b0;
    pending = 1'b0;
    last_clk = 1'bx;
    reset_low = 1'b0;
    reset_done = 1'b0;
    counting = 1'b0;
  end

  // counting window, opened between two rising edges of clk
  always @(posedge vox_tb.clk) begin
    if (vox_tb.rst_n === 1'b0) begin
      reset_low = 1'b1;
    end else if (vox_tb.rst_n === 1'b1 && reset_low) begin
      reset_done = 1'b1;
    end
  end

  // Each cycle is judged at the falling edge of clk, by the edges since the
  // last one, so that the order of processes at the rising edge has no say.
  function automatic void judge_cycle();
    if (pending) begin
      if (requested && cycle_edges == 0) begin
        missed_edges++;
      end
      if (cycle_edges > longint'(requested)) begin
        extra_edges += cycle_edges - longint'(requested);
      end
    end
    cycle_edges = 0;
    pending = 1'b0;
  endfunction

  always @(negedge vox_tb.clk) begin
    judge_cycle();
    if (reset_done) begin
      counting = 1'b1;
    end
  end

  // macro clock pin
  always @(macro_clk) begin
    if (counting) begin
      if (last_clk === 1'b0 && macro_clk === 1'b1) begin
        edges++;
        cycle_edges++;
      end else if ($isunknown(last_clk) || $isunknown(macro_clk)) begin
        unknown_edges++;
      end
    end
    last_clk = macro_clk;
  end

  // The request is taken as it stood before the edge, because in a netlist
  // without delays the registers behind it change in the same time step.
  always @(posedge vox_tb.clk) begin
    if (counting) begin
      cycles++;
      pending = 1'b1;
      requested = ($sampled(request) === 1'b1);
      if ($sampled(request) === 1'b1) begin
        requests++;
      end else if ($sampled(request) !== 1'b0) begin
        unknown_requests++;
      end
    end
  end

  final begin
    judge_cycle();
    $display("GATE MONITOR %m edges %0d requests %0d cycles %0d extra_edges %0d missed_edges %0d unknown_edges %0d unknown_requests %0d",
             edges, requests, cycles, extra_edges, missed_edges, unknown_edges, unknown_requests);
  end

endmodule

bind fakeram_256x128 vox_gate_monitor u_gate_monitor (
  .macro_clk (clk),
  .request   (ce_in)
);

bind fakeram7_128x64 vox_gate_monitor u_gate_monitor (
  .macro_clk (clk),
  .request   (ce_in)
);

// A netlist run ties scan_out low (+gate_tie_scan_out), as the RTL does. Its
// chains run through registers without reset, so from an X start it stays
// unknown and the bench would fail on it; the scan shift simulation covers it.
module vox_gate_scan_tie;

  initial begin
    if ($test$plusargs("gate_tie_scan_out")) begin
      force vox_tb.scan_out = '0;
    end
  end

endmodule

bind vox_tb vox_gate_scan_tie u_gate_scan_tie ();
