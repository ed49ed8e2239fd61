// Hjorring-VOX: lidar voxelizer and pillar-feature encoder.
// Points enter on the west edge, are binned into sectors by u_bin, collected
// by u_win, encoded by u_enc and sent to the NPU by u_scat. u_axi and u_regs
// carry the register port across to the clk domain, and u_mbist tests the
// 20 macros.
module vox
  import vox_pkg::*;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [47:0]  pt_data,

  output logic         bev_valid,
  input  logic         bev_ready,
  output logic [127:0] bev_data,
  output logic [23:0]  bev_tag,
  output logic         bev_last,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // register handshake between the clock domains
  logic        req_toggle;
  logic        req_we;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_err;

  // settings and control
  settings_t [1:0] bank_settings;
  logic            active_bank;
  logic            commit_pending;
  logic            commit_apply;
  logic            dp_enable;
  logic            flush;
  logic            bist_req;
  logic            regs_busy;

  // unit status
  logic       bin_idle;
  logic       win_idle;
  logic       enc_idle;
  logic       scat_idle;
  logic       dp_idle;
  logic [3:0] slot_live;
  logic [3:0] slot_bank;
  logic       scat_busy;
  logic       scat_bank;
  logic       scat_out_idle;

  // counters
  logic drop_range;
  logic drop_late;
  logic drop_full;
  logic point_taken;

  // memory ports for windows and debug
  logic         bin_mem_req;
  logic         win_mem_req;
  logic         enc_mem_req;
  logic         scat_mem_req;
  logic         mem_we;
  logic [4:0]   mem_sel;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic         bin_mem_ack;
  logic         win_mem_ack;
  logic         enc_mem_ack;
  logic         scat_mem_ack;
  logic [127:0] bin_mem_rdata;
  logic [127:0] win_mem_rdata;
  logic [127:0] enc_mem_rdata;
  logic [127:0] scat_mem_rdata;

  // binning to window
  logic        sreq_valid;
  logic [9:0]  sreq_sector;
  logic [11:0] sreq_column;
  logic        sreq_ready;
  logic        sreq_late;
  logic [1:0]  sreq_slot;
  logic        sreq_bank;
  logic        pw_valid;
  logic [1:0]  pw_slot;
  logic [63:0] pw_record;
  logic        pw_full;

  // window to encoder
  logic         sec_valid;
  logic [1:0]   sec_slot;
  logic [9:0]   sec_sector;
  logic         sec_bank;
  logic [10:0]  sec_count;
  logic         sec_done;
  logic         rec_rd;
  logic [9:0]   rec_index;
  logic [63:0]  rec_data;
  logic         sum_rd;
  logic [7:0]   sum_bin;
  logic [127:0] sum_data;

  // encoder to scatter
  logic         scat_start;
  logic [9:0]   scat_sector;
  logic         scat_bank_in;
  logic [255:0] scat_bitmap;
  logic         scat_done;
  logic         pool_rd;
  logic [7:0]   pool_bin;
  logic [511:0] pool_data;

  // memory BIST
  logic                  bist_drain;
  logic                  dp_clear;
  logic                  bist_sel;
  bist_ctl_t             bist_ctl;
  logic [NUM_MACROS-1:0] bist_fail_bits;
  logic                  bist_running;
  logic [31:0]           bist_cycles;

  assign dp_idle = bin_idle & win_idle & enc_idle & scat_idle;

  vox_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .rst_n         (rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req_toggle    (req_toggle),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .ack_err       (ack_err)
  );

  vox_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_en        (scan_en),
    .req_toggle     (req_toggle),
    .req_we         (req_we),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .ack_err        (ack_err),
    .bank_settings  (bank_settings),
    .active_bank    (active_bank),
    .commit_pending (commit_pending),
    .commit_apply   (commit_apply),
    .dp_enable      (dp_enable),
    .flush          (flush),
    .bist_req       (bist_req),
    .regs_busy      (regs_busy),
    .dp_clear       (dp_clear),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_bits (bist_fail_bits),
    .bist_cycles    (bist_cycles),
    .dp_idle        (dp_idle),
    .bin_idle       (bin_idle),
    .slot_live      (slot_live),
    .slot_bank      (slot_bank),
    .scat_busy      (scat_busy),
    .scat_bank      (scat_bank),
    .drop_range     (drop_range),
    .drop_late      (drop_late),
    .drop_full      (drop_full),
    .point_taken    (point_taken),
    .bin_mem_req    (bin_mem_req),
    .win_mem_req    (win_mem_req),
    .enc_mem_req    (enc_mem_req),
    .scat_mem_req   (scat_mem_req),
    .mem_we         (mem_we),
    .mem_sel        (mem_sel),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .bin_mem_ack    (bin_mem_ack),
    .win_mem_ack    (win_mem_ack),
    .enc_mem_ack    (enc_mem_ack),
    .scat_mem_ack   (scat_mem_ack),
    .bin_mem_rdata  (bin_mem_rdata),
    .win_mem_rdata  (win_mem_rdata),
    .enc_mem_rdata  (enc_mem_rdata),
    .scat_mem_rdata (scat_mem_rdata)
  );

  vox_bin u_bin (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (scan_en),
    .dp_clear      (dp_clear),
    .bist_drain    (bist_drain),
    .dp_enable     (dp_enable),
    .bank_settings (bank_settings),
    .pt_valid      (pt_valid),
    .pt_ready      (pt_ready),
    .pt_data       (pt_data),
    .sreq_valid    (sreq_valid),
    .sreq_sector   (sreq_sector),
    .sreq_column   (sreq_column),
    .sreq_ready    (sreq_ready),
    .sreq_late     (sreq_late),
    .sreq_slot     (sreq_slot),
    .sreq_bank     (sreq_bank),
    .pw_valid      (pw_valid),
    .pw_slot       (pw_slot),
    .pw_record     (pw_record),
    .pw_full       (pw_full),
    .mem_req       (bin_mem_req),
    .mem_we        (mem_we),
    .mem_sel       (mem_sel),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_ack       (bin_mem_ack),
    .mem_rdata     (bin_mem_rdata),
    .drop_range    (drop_range),
    .drop_late     (drop_late),
    .drop_full     (drop_full),
    .point_taken   (point_taken),
    .idle          (bin_idle),
    .bist_sel      (bist_sel),
    .bist_ctl      (bist_ctl),
    .bist_fail     (bist_fail_bits[1:0])
  );

  vox_win u_win (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (scan_en),
    .dp_clear       (dp_clear),
    .dp_enable      (dp_enable),
    .flush          (flush),
    .bank_settings  (bank_settings),
    .active_bank    (active_bank),
    .commit_pending (commit_pending),
    .commit_apply   (commit_apply),
    .sreq_valid     (sreq_valid),
    .sreq_sector    (sreq_sector),
    .sreq_column    (sreq_column),
    .sreq_ready     (sreq_ready),
    .sreq_late      (sreq_late),
    .sreq_slot      (sreq_slot),
    .sreq_bank      (sreq_bank),
    .pw_valid       (pw_valid),
    .pw_slot        (pw_slot),
    .pw_record      (pw_record),
    .pw_full        (pw_full),
    .sec_valid      (sec_valid),
    .sec_slot       (sec_slot),
    .sec_sector     (sec_sector),
    .sec_bank       (sec_bank),
    .sec_count      (sec_count),
    .sec_done       (sec_done),
    .rec_rd         (rec_rd),
    .rec_index      (rec_index),
    .rec_data       (rec_data),
    .sum_rd         (sum_rd),
    .sum_bin        (sum_bin),
    .sum_data       (sum_data),
    .mem_req        (win_mem_req),
    .mem_we         (mem_we),
    .mem_sel        (mem_sel),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_ack        (win_mem_ack),
    .mem_rdata      (win_mem_rdata),
    .slot_live      (slot_live),
    .slot_bank      (slot_bank),
    .idle           (win_idle),
    .bist_sel       (bist_sel),
    .bist_ctl       (bist_ctl),
    .bist_fail      (bist_fail_bits[13:2])
  );

  vox_enc #(
    .ENC_LANES (ENC_LANES)
  ) u_enc (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (scan_en),
    .dp_clear      (dp_clear),
    .bank_settings (bank_settings),
    .sec_valid     (sec_valid),
    .sec_slot      (sec_slot),
    .sec_sector    (sec_sector),
    .sec_bank      (sec_bank),
    .sec_count     (sec_count),
    .sec_done      (sec_done),
    .rec_rd        (rec_rd),
    .rec_index     (rec_index),
    .rec_data      (rec_data),
    .sum_rd        (sum_rd),
    .sum_bin       (sum_bin),
    .sum_data      (sum_data),
    .scat_start    (scat_start),
    .scat_sector   (scat_sector),
    .scat_bank     (scat_bank_in),
    .scat_bitmap   (scat_bitmap),
    .scat_done     (scat_done),
    .pool_rd       (pool_rd),
    .pool_bin      (pool_bin),
    .pool_data     (pool_data),
    .mem_req       (enc_mem_req),
    .mem_we        (mem_we),
    .mem_sel       (mem_sel),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_ack       (enc_mem_ack),
    .mem_rdata     (enc_mem_rdata),
    .idle          (enc_idle),
    .bist_sel      (bist_sel),
    .bist_ctl      (bist_ctl),
    .bist_fail     (bist_fail_bits[18:14])
  );

  vox_scat u_scat (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (scan_en),
    .dp_clear      (dp_clear),
    .bist_drain    (bist_drain),
    .bank_settings (bank_settings),
    .scat_start    (scat_start),
    .scat_sector   (scat_sector),
    .scat_bank_in  (scat_bank_in),
    .scat_bitmap   (scat_bitmap),
    .scat_done     (scat_done),
    .pool_rd       (pool_rd),
    .pool_bin      (pool_bin),
    .pool_data     (pool_data),
    .bev_valid     (bev_valid),
    .bev_ready     (bev_ready),
    .bev_data      (bev_data),
    .bev_tag       (bev_tag),
    .bev_last      (bev_last),
    .mem_req       (scat_mem_req),
    .mem_we        (mem_we),
    .mem_sel       (mem_sel),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_ack       (scat_mem_ack),
    .mem_rdata     (scat_mem_rdata),
    .busy          (scat_busy),
    .busy_bank     (scat_bank),
    .idle          (scat_idle),
    .out_idle      (scat_out_idle),
    .bist_sel      (bist_sel),
    .bist_ctl      (bist_ctl),
    .bist_fail     (bist_fail_bits[19])
  );

  vox_mbist u_mbist (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_start     (bist_start),
    .bist_req       (bist_req),
    .regs_busy      (regs_busy),
    .scat_out_idle  (scat_out_idle),
    .bist_drain     (bist_drain),
    .dp_clear       (dp_clear),
    .bist_sel       (bist_sel),
    .bist_ctl       (bist_ctl),
    .bist_fail_bits (bist_fail_bits),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_cycles    (bist_cycles)
  );

endmodule
