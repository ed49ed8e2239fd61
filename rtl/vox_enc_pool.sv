// Max-pool engine. Requantized bytes of the running batch gather in one word
// a slot, and when a macro's sixteen channels are complete the words move to
// a hold register. The engine then updates that macro slot by slot in record
// order: a bin's first point in the sector writes its word, a later one reads
// the stored word, takes the byte-wise maximum and writes it back.
module vox_enc_pool #(
  parameter int SLOTS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,

  input  logic [SLOTS-1:0]        byte_load,
  input  logic [SLOTS-1:0][6:0]   byte_value,
  input  logic [SLOTS-1:0][3:0]   byte_index,

  input  logic                    hold_load,
  input  logic [1:0]              hold_macro,
  input  logic [SLOTS-1:0][7:0]   hold_bin,
  input  logic [SLOTS-1:0]        hold_first,
  input  logic [SLOTS-1:0]        hold_valid,

  input  logic [3:0][127:0]       pool_rdata,

  output logic                    req,
  output logic                    req_we,
  output logic [1:0]              req_macro,
  output logic [7:0]              req_addr,
  output logic [127:0]            req_wdata,
  output logic                    busy
);

  localparam int SW = $clog2(SLOTS);

  logic [SLOTS-1:0][15:0][6:0] gather;
  logic [SLOTS-1:0][15:0][6:0] word;
  logic [SLOTS-1:0][7:0]   bin;
  logic [SLOTS-1:0]        first;
  logic [SLOTS-1:0]        valid;
  logic [1:0]              macro;
  logic [SW-1:0]           slot;
  logic [1:0]              phase;
  logic [15:0][6:0]        word_low;
  logic [127:0]            word_pick;
  logic [127:0]            stored;
  logic [127:0]            merged;
  logic                    slot_last;

  // Gather the bytes of the running batch. Their top bit is always zero
  // after the clamp, so only seven bits are kept.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < 16; j++) begin
        if (byte_load[s] && byte_index[s] == 4'(j)) begin
          gather[s][j] <= byte_value[s];
        end
      end
    end
  end

  // hold one macro's words while the engine writes them
  always_ff @(posedge clk) begin
    if (hold_load) begin
      word <= gather;
      bin <= hold_bin;
      first <= hold_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
      busy <= 1'b0;
      macro <= '0;
      slot <= '0;
      phase <= '0;
    end else if (hold_load) begin
      valid <= hold_valid;
      busy <= 1'b1;
      macro <= hold_macro;
      slot <= '0;
      phase <= '0;
    end else if (busy) begin
      if (phase == 2'd0 && valid[slot] && !first[slot]) begin
        phase <= 2'd1;
      end else if (phase == 2'd0 || phase == 2'd3) begin
        phase <= 2'd0;
        slot <= slot + SW'(1);
        if (slot_last) begin
          busy <= 1'b0;
        end
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // Phase 0 issues the write of a first point or the read of a later one;
  // the read data is in the wrapper's register three cycles on, in phase 3.
  assign slot_last = slot == SW'(SLOTS - 1);
  assign word_low = word[slot];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      word_pick[8*j +: 8] = {1'b0, word_low[j]};
    end
  end

  assign stored = pool_rdata[macro];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      merged[8*j +: 8] = stored[8*j +: 8] > word_pick[8*j +: 8] ? stored[8*j +: 8]
                                                                : word_pick[8*j +: 8];
    end
  end

  assign req = busy && valid[slot] && (phase == 2'd0 || phase == 2'd3);
  assign req_we = phase == 2'd3 || first[slot];
  assign req_macro = macro;
  assign req_addr = bin[slot];
  assign req_wdata = phase == 2'd3 ? merged : word_pick;

endmodule
