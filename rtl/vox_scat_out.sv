// Scatter output register with a two-entry skid buffer behind it. bev_ready
// reaches only the output register's load enable and the skid pop; the
// producer pushes from registered state, whenever the skid had room at the
// start of the cycle. bev_ready arrives late in the cycle, so each register
// it reaches picks, in its last gate, between two next values worked out
// from registered state: one for a beat taken and one for a beat waiting.
module vox_scat_out (
  input  logic         clk,
  input  logic         clear,
  input  logic         drain,

  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [20:0]  push_tag,
  input  logic         push_last,
  output logic         space,
  output logic         empty,

  output logic         bev_valid,
  input  logic         bev_ready,
  output logic [127:0] bev_data,
  output logic [23:0]  bev_tag,
  output logic         bev_last
);

  localparam int GROUPS = 4;

  logic [1:0][127:0]   skid_data;
  logic [1:0][20:0]    skid_tag;
  logic [20:0]         out_tag;
  logic [1:0]          skid_last;
  logic [1:0]          occupied;
  logic [1:0]          occupied_taken;
  logic [1:0]          occupied_waiting;
  logic                write_index;
  logic                read_index;
  logic                can_pop;
  logic                pop_waiting;
  logic                head_last;
  logic [GROUPS-1:0]   valid_copy;
  logic [GROUPS-1:0]   group_pop;
  logic                tag_pop;

  // The occupancy is kept as a thermometer code and stepped by logic rather
  // than a sum, because synthesis would otherwise share one adder behind a
  // select of the two pops.
  function automatic logic [1:0] occupancy(logic [1:0] held, logic add, logic remove);
    occupancy[0] = add || (remove && held[1]) || (!remove && held[0]);
    occupancy[1] = (add && remove && held[1]) || (add && !remove && held[0]) || (!add && !remove && held[1]);
  endfunction

  assign space = !occupied[1];
  assign empty = !occupied[0];

  // an empty output register fills without waiting for bev_ready
  assign can_pop = occupied[0] && !drain;
  assign pop_waiting = can_pop && !bev_valid;

  assign occupied_taken = occupancy(occupied, push, can_pop);
  assign occupied_waiting = occupancy(occupied, push, pop_waiting);

  always_ff @(posedge clk) begin
    if (clear) begin
      occupied <= 2'b00;
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      occupied <= bev_ready ? occupied_taken : occupied_waiting;
      read_index <= bev_ready ? read_index != can_pop : read_index != pop_waiting;
      if (push) begin
        write_index <= !write_index;
      end
    end
  end

  // skid entries
  always_ff @(posedge clk) begin
    if (push && !write_index) begin
      skid_data[0] <= push_data;
      skid_tag[0] <= push_tag;
      skid_last[0] <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (push && write_index) begin
      skid_data[1] <= push_data;
      skid_tag[1] <= push_tag;
      skid_last[1] <= push_last;
    end
  end

  // output register
  assign head_last = skid_last[read_index];

  always_ff @(posedge clk) begin
    if (clear) begin
      bev_valid <= 1'b0;
      bev_last <= 1'b0;
    end else begin
      bev_valid <= bev_ready ? can_pop : bev_valid || can_pop;
      bev_last <= bev_ready ? can_pop && head_last : (bev_valid && bev_last) || (!bev_valid && can_pop && head_last);
    end
  end

  // Copies of bev_valid, one for each quarter of bev_data, give each quarter
  // its own load enable, so bev_ready drives a few gates instead of a
  // buffer tree over every clock gate of the output register.
  always_ff @(posedge clk) begin
    if (clear) begin
      valid_copy <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        valid_copy[g] <= bev_ready ? can_pop : valid_copy[g] || can_pop;
      end
    end
  end

  assign tag_pop = bev_ready ? can_pop : pop_waiting;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_pop[g] = bev_ready ? can_pop : can_pop && !valid_copy[g];

    always_ff @(posedge clk) begin
      if (clear) begin
        bev_data[32 * g +: 32] <= '0;
      end else if (group_pop[g]) begin
        bev_data[32 * g +: 32] <= skid_data[read_index][32 * g +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      out_tag <= '0;
    end else if (tag_pop) begin
      out_tag <= skid_tag[read_index];
    end
  end

  // the first channel of a beat is a multiple of 8
  assign bev_tag = {out_tag, 3'd0};

endmodule
