// One settings bank: write port, clear on rst_n and read-back by word offset.
module vox_regs_bank
  import vox_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        write,
  input  logic [6:0]  offset,
  input  logic [15:0] wdata,
  output settings_t   settings,
  output logic [15:0] rdata
);

  // word offsets in the bank
  localparam int SLICE_THR = 64;
  localparam int MAX_LAG = 67;
  localparam int GRID_X0 = 68;
  localparam int GRID_Y0 = 69;
  localparam int CELL_SCALE = 70;
  localparam int FEAT = 72;
  localparam int WSET = 80;

  logic [15:0]       load_data;
  logic [WSET:0]     load;
  logic [63:0][15:0] ring_edge;
  logic [2:0][15:0]  slice_thr;
  logic [2:0]        max_lag;
  logic [15:0]       grid_x0;
  logic [15:0]       grid_y0;
  logic [15:0]       cell_scale;
  logic [7:0][11:0]  feat;
  logic [1:0]        weight_set;

  // rst_n loads zero into every word
  assign load_data = rst_n ? wdata : '0;

  always_comb begin
    for (int k = 0; k <= WSET; k++) begin
      load[k] = (write && offset == 7'(k)) || !rst_n;
    end
  end

  // registers
  for (genvar k = 0; k < 64; k++) begin : g_ring_edge
    vox_regs_word #(.WIDTH(16)) u_word (
      .clk     (clk),
      .test_en (test_en),
      .load    (load[k]),
      .data    (load_data),
      .q       (ring_edge[k])
    );
  end

  for (genvar j = 0; j < 3; j++) begin : g_slice_thr
    vox_regs_word #(.WIDTH(16)) u_word (
      .clk     (clk),
      .test_en (test_en),
      .load    (load[SLICE_THR + j]),
      .data    (load_data),
      .q       (slice_thr[j])
    );
  end

  vox_regs_word #(.WIDTH(3)) u_max_lag (
    .clk     (clk),
    .test_en (test_en),
    .load    (load[MAX_LAG]),
    .data    (load_data[2:0]),
    .q       (max_lag)
  );

  vox_regs_word #(.WIDTH(16)) u_grid_x0 (
    .clk     (clk),
    .test_en (test_en),
    .load    (load[GRID_X0]),
    .data    (load_data),
    .q       (grid_x0)
  );

  vox_regs_word #(.WIDTH(16)) u_grid_y0 (
    .clk     (clk),
    .test_en (test_en),
    .load    (load[GRID_Y0]),
    .data    (load_data),
    .q       (grid_y0)
  );

  vox_regs_word #(.WIDTH(16)) u_cell_scale (
    .clk     (clk),
    .test_en (test_en),
    .load    (load[CELL_SCALE]),
    .data    (load_data),
    .q       (cell_scale)
  );

  for (genvar k = 0; k < 8; k++) begin : g_feat
    vox_regs_word #(.WIDTH(12)) u_word (
      .clk     (clk),
      .test_en (test_en),
      .load    (load[FEAT + k]),
      .data    (load_data[11:0]),
      .q       (feat[k])
    );
  end

  vox_regs_word #(.WIDTH(2)) u_weight_set (
    .clk     (clk),
    .test_en (test_en),
    .load    (load[WSET]),
    .data    (load_data[1:0]),
    .q       (weight_set)
  );

  // settings as the datapath sees them
  always_comb begin
    settings.ring_edge = ring_edge;
    settings.slice_thr = slice_thr;
    settings.max_lag = max_lag;
    settings.grid_x0 = grid_x0;
    settings.grid_y0 = grid_y0;
    settings.cell_scale = cell_scale;
    settings.weight_set = weight_set;
    for (int k = 0; k < 8; k++) begin
      settings.feat_mul[k] = feat[k][7:0];
      settings.feat_shift[k] = feat[k][11:8];
    end
  end

  // read-back, unmapped offsets read 0
  always_comb begin
    rdata = '0;
    if (offset < 7'(SLICE_THR)) begin
      rdata = ring_edge[offset[5:0]];
    end else if (offset == 7'(SLICE_THR)) begin
      rdata = slice_thr[0];
    end else if (offset == 7'(SLICE_THR + 1)) begin
      rdata = slice_thr[1];
    end else if (offset == 7'(SLICE_THR + 2)) begin
      rdata = slice_thr[2];
    end else if (offset == 7'(MAX_LAG)) begin
      rdata = {13'b0, max_lag};
    end else if (offset == 7'(GRID_X0)) begin
      rdata = grid_x0;
    end else if (offset == 7'(GRID_Y0)) begin
      rdata = grid_y0;
    end else if (offset == 7'(CELL_SCALE)) begin
      rdata = cell_scale;
    end else if (offset >= 7'(FEAT) && offset < 7'(WSET)) begin
      rdata = {4'b0, feat[offset[2:0]]};
    end else if (offset == 7'(WSET)) begin
      rdata = {14'b0, weight_set};
    end
  end

endmodule
