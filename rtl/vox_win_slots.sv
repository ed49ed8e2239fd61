// Slot manager of the sector window. It answers the sector requests of
// binning, opens and closes sectors in the four slots in turn, and hands
// closed slots to the encoder in the order in which they closed. It takes one
// action a cycle (a close, an opening or an answer), so a column jump walks
// the sectors in between at about two cycles each, plus the encoder's time.
module vox_win_slots (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            dp_clear,
  input  logic            dp_enable,
  input  logic            flush,
  input  logic [1:0][2:0] max_lag,
  input  logic            active_bank,
  input  logic            commit_pending,
  output logic            commit_apply,

  input  logic            sreq_valid,
  input  logic [9:0]      sreq_sector,
  input  logic [11:0]     sreq_column,
  output logic            sreq_ready,
  output logic            sreq_late,
  output logic [1:0]      sreq_slot,
  output logic            sreq_bank,

  input  logic [3:0]      slot_busy,
  output logic [3:0]      slot_taking,
  output logic [3:0]      slot_sealed,
  output logic [3:0]      slot_lane,
  output logic            open_valid,
  output logic [1:0]      open_slot,
  output logic            open_lane,

  output logic            sec_valid,
  output logic [1:0]      sec_slot,
  output logic [9:0]      sec_sector,
  output logic            sec_bank,
  input  logic            sec_done,

  output logic [3:0]      slot_live,
  output logic [3:0]      slot_bank,
  output logic            idle
);

  localparam logic [2:0] EMPTY = 3'd0;
  localparam logic [2:0] FILLING = 3'd1;
  localparam logic [2:0] DRAINING = 3'd2;
  localparam logic [2:0] CLOSED = 3'd3;
  localparam logic [2:0] ENCODING = 3'd4;

  // Point writes trail their answer by at most this many cycles, so a
  // closing slot keeps taking them until its last answer is that old.
  localparam logic [3:0] GRACE = 4'd15;

  logic [3:0][2:0] state;
  logic [3:0][9:0] sector;
  logic [3:0]      bank;
  logic [3:0]      lane;
  logic [3:0][3:0] answer_age;
  logic [1:0]      lane_used;
  logic [1:0]      open_ptr;
  logic [9:0]      newest;
  logic            has_history;
  logic            enable_q;
  logic            flush_pending;
  logic            req_active;
  logic            req_opening;
  logic            req_opened;
  logic [9:0]      req_sector;
  logic [11:0]     req_column;
  logic [9:0]      current_sector;
  logic [11:0]     current_column;
  logic [3:0][1:0] order;
  logic [2:0]      order_wr;
  logic [2:0]      order_rd;

  logic [3:0]      filling;
  logic [3:0]      passed;
  logic [3:0]      match;
  logic [1:0]      match_slot;
  logic [1:0]      oldest_filling;
  logic [1:0]      oldest_passed;
  logic [1:0]      newest_slot;
  logic            two_filling;
  logic            late;
  logic [9:0]      target;
  logic            open_commit;
  logic            open_bank;
  logic            action_close;
  logic [1:0]      close_slot;
  logic            action_answer;
  logic            answer_late;
  logic            action_open;
  logic            flush_done;
  logic            opening_step;
  logic [1:0]      head;
  logic            present;
  logic [3:0]      drained;
  logic            enable_rise;

  // first slot of mask, counting from the oldest allocated one
  function automatic logic [1:0] oldest(input logic [3:0] mask, input logic [1:0] start);
    logic [1:0] pick;
    logic [1:0] index;
    pick = start;
    for (int i = 3; i >= 0; i--) begin
      index = start + 2'(i);
      if (mask[index]) begin
        pick = index;
      end
    end
    return pick;
  endfunction

  // slot conditions
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0]  lag;
      logic [11:0] sector_end;
      lag = max_lag[bank[k]];
      if (lag > 3'd4) begin
        lag = 3'd4;
      end
      sector_end = {sector[k], 2'b00} + 12'd4 + 12'(lag);
      filling[k] = state[k] == FILLING;
      passed[k] = filling[k] & ((current_column - sector_end) < 12'd2048);
      match[k] = filling[k] & (sector[k] == current_sector);
      slot_sealed[k] = (state[k] == DRAINING) & (answer_age[k] == GRACE);
      slot_taking[k] = filling[k] | ((state[k] == DRAINING) & (answer_age[k] != GRACE));
      drained[k] = slot_sealed[k] & ~slot_busy[k];
      slot_live[k] = state[k] != EMPTY;
    end
  end

  assign slot_bank = bank;
  assign slot_lane = lane;

  always_comb begin
    match_slot = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (match[k]) begin
        match_slot = 2'(k);
      end
    end
  end

  assign oldest_filling = oldest(filling, open_ptr);
  assign oldest_passed = oldest(passed, open_ptr);
  assign newest_slot = open_ptr - 2'd1;
  assign two_filling = (filling[0] & (filling[1] | filling[2] | filling[3]))
                     | (filling[1] & (filling[2] | filling[3]))
                     | (filling[2] & filling[3]);

  // A new request is answered in its first cycle when it needs no close or
  // opening. Otherwise it waits in the request register for the actions.
  assign current_sector = req_active ? req_sector : sreq_sector;
  assign current_column = req_active ? req_column : sreq_column;

  assign late = has_history & ((newest - current_sector) < 10'd512);
  assign target = has_history ? newest + 10'd1 : req_sector;

  // one action per cycle
  always_comb begin
    action_close = 1'b0;
    close_slot = oldest_filling;
    action_answer = 1'b0;
    answer_late = 1'b0;
    action_open = 1'b0;
    flush_done = 1'b0;
    opening_step = 1'b0;
    if (flush_pending) begin
      if (|filling) begin
        action_close = 1'b1;
      end else begin
        flush_done = 1'b1;
      end
    end else if (req_active || sreq_valid) begin
      // the close test runs once a request, before its first opening
      if (|passed && !req_opening) begin
        action_close = req_active;
        close_slot = oldest_passed;
      end else if (|match) begin
        action_answer = 1'b1;
      end else if (late) begin
        action_answer = 1'b1;
        answer_late = 1'b1;
      end else if (req_active) begin
        if (req_opened && filling[newest_slot] && newest != req_sector) begin
          // a sector in between closes as soon as it has opened
          action_close = 1'b1;
          close_slot = newest_slot;
          opening_step = 1'b1;
        end else if (two_filling || filling[open_ptr]) begin
          // the slot next in turn must not stay filling, or the opening
          // would wait for it for ever
          action_close = 1'b1;
          opening_step = 1'b1;
        end else if (state[open_ptr] == EMPTY && !(&lane_used)) begin
          action_open = 1'b1;
          opening_step = 1'b1;
        end
      end
    end
  end

  assign open_commit = commit_pending & (~has_history | (target == 10'd0));
  assign open_bank = open_commit ? ~active_bank : active_bank;
  assign commit_apply = action_open & open_commit;
  assign open_valid = action_open;
  assign open_slot = open_ptr;
  assign open_lane = lane_used[0];

  assign sreq_ready = action_answer;
  assign sreq_late = answer_late;
  assign sreq_slot = match_slot;
  assign sreq_bank = bank[match_slot];

  // encoder hand-over
  assign head = order[order_rd[1:0]];
  assign present = !sec_valid && (order_wr != order_rd) && (state[head] == CLOSED);
  assign sec_sector = sector[sec_slot];
  assign sec_bank = bank[sec_slot];

  assign enable_rise = dp_enable & ~enable_q;

  // slot states
  always_ff @(posedge clk) begin
    if (!rst_n || dp_clear) begin
      state <= '0;
      sector <= '0;
      bank <= '0;
      lane <= '0;
      answer_age <= {4{GRACE}};
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (action_open && open_ptr == 2'(k)) begin
          state[k] <= FILLING;
          sector[k] <= target;
          bank[k] <= open_bank;
          lane[k] <= open_lane;
        end else if (action_close && close_slot == 2'(k)) begin
          state[k] <= DRAINING;
        end else if (drained[k]) begin
          state[k] <= CLOSED;
        end else if (present && head == 2'(k)) begin
          state[k] <= ENCODING;
        end else if (sec_valid && sec_done && sec_slot == 2'(k)) begin
          state[k] <= EMPTY;
        end

        if (action_open && open_ptr == 2'(k)) begin
          answer_age[k] <= GRACE;
        end else if (action_answer && !answer_late && match_slot == 2'(k)) begin
          answer_age[k] <= 4'd0;
        end else if (answer_age[k] != GRACE) begin
          answer_age[k] <= answer_age[k] + 4'd1;
        end
      end
    end
  end

  // fill lanes: bitmap and pair register, held from opening to close
  always_ff @(posedge clk) begin
    if (!rst_n || dp_clear) begin
      lane_used <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        logic freed;
        freed = 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (drained[k] && lane[k] == 1'(l)) begin
            freed = 1'b1;
          end
        end
        if (action_open && open_lane == 1'(l)) begin
          lane_used[l] <= 1'b1;
        end else if (freed) begin
          lane_used[l] <= 1'b0;
        end
      end
    end
  end

  // history and allocation
  always_ff @(posedge clk) begin
    if (!rst_n || dp_clear) begin
      has_history <= 1'b0;
      newest <= '0;
      open_ptr <= '0;
      enable_q <= 1'b0;
    end else begin
      enable_q <= dp_enable;
      if (enable_rise) begin
        has_history <= 1'b0;
      end else if (action_open) begin
        has_history <= 1'b1;
      end
      if (action_open) begin
        newest <= target;
        open_ptr <= open_ptr + 2'd1;
      end
    end
  end

  // sector request and flush
  always_ff @(posedge clk) begin
    if (!rst_n || dp_clear) begin
      req_active <= 1'b0;
      req_opening <= 1'b0;
      req_opened <= 1'b0;
      req_sector <= '0;
      req_column <= '0;
      flush_pending <= 1'b0;
    end else begin
      if (sreq_valid && !req_active) begin
        req_sector <= sreq_sector;
        req_column <= sreq_column;
      end
      if (action_answer) begin
        req_active <= 1'b0;
      end else if (sreq_valid) begin
        req_active <= 1'b1;
      end
      if (action_answer) begin
        req_opening <= 1'b0;
      end else if (opening_step) begin
        req_opening <= 1'b1;
      end
      if (action_answer) begin
        req_opened <= 1'b0;
      end else if (action_open) begin
        req_opened <= 1'b1;
      end
      // a rise of the enable closes the filling sectors as a flush does
      if (flush || enable_rise) begin
        flush_pending <= 1'b1;
      end else if (flush_done) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // close order
  always_ff @(posedge clk) begin
    if (!rst_n || dp_clear) begin
      order <= '0;
      order_wr <= '0;
      order_rd <= '0;
      sec_valid <= 1'b0;
      sec_slot <= '0;
    end else begin
      if (action_close) begin
        order[order_wr[1:0]] <= close_slot;
        order_wr <= order_wr + 3'd1;
      end
      if (present) begin
        sec_valid <= 1'b1;
        sec_slot <= head;
      end else if (sec_valid && sec_done) begin
        sec_valid <= 1'b0;
        order_rd <= order_rd + 3'd1;
      end
    end
  end

  assign idle = (state == '0) & ~req_active & ~flush_pending;

endmodule
