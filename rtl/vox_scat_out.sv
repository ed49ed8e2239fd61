// Scatter output register with a two-entry skid buffer behind it. bev_ready
// reaches only the output register's load enable and the skid pop; the
// producer pushes from registered state, whenever the skid had room at the
// start of the cycle.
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

  logic [1:0][127:0] skid_data;
  logic [1:0][20:0]  skid_tag;
  logic [20:0]       out_tag;
  logic [1:0]        skid_last;
  logic [1:0]        count;
  logic              write_index;
  logic              read_index;
  logic              load;
  logic              pop;

  assign space = count != 2'd2;
  assign empty = count == 2'd0;

  // an empty output register fills without waiting for bev_ready
  assign load = bev_ready || !bev_valid;
  assign pop = load && !empty && !drain;

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (push) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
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
  always_ff @(posedge clk) begin
    if (clear) begin
      bev_valid <= 1'b0;
      bev_last <= 1'b0;
    end else if (load) begin
      bev_valid <= pop;
      bev_last <= pop && skid_last[read_index];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      bev_data <= '0;
      out_tag <= '0;
    end else if (pop) begin
      bev_data <= skid_data[read_index];
      out_tag <= skid_tag[read_index];
    end
  end

  // the first channel of a beat is a multiple of 8
  assign bev_tag = {out_tag, 3'd0};

endmodule
