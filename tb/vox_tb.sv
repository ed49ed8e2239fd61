// Top-level testbench of vox: replays the reference model's cases at the ports.
module vox_tb;

  // case files
  localparam int OPS_DEPTH = 32768;
  localparam int BEATS_DEPTH = 65536;

  localparam logic [3:0] OP_POINT = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] OP_READ = 4'h3;
  localparam logic [3:0] OP_DRAIN = 4'h4;
  localparam logic [3:0] OP_WAIT = 4'h5;
  localparam logic [3:0] OP_END = 4'hF;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_AXI_STATUS = 16'h0004;
  localparam logic [15:0] REG_CTRL = 16'h0010;
  localparam logic [15:0] REG_COMMIT = 16'h0014;
  localparam logic [15:0] REG_FLUSH = 16'h0018;
  localparam logic [15:0] REG_BIST_CTRL = 16'h001C;
  localparam logic [15:0] REG_BANK_STATUS = 16'h0020;
  localparam logic [15:0] REG_BIST_STATUS = 16'h0024;
  localparam logic [15:0] REG_BIST_FAIL = 16'h0028;
  localparam logic [15:0] REG_BIST_CYCLES = 16'h002C;
  localparam logic [15:0] REG_DROP_RANGE = 16'h0030;
  localparam logic [15:0] REG_DROP_LATE = 16'h0034;
  localparam logic [15:0] REG_DROP_FULL = 16'h0038;
  localparam logic [15:0] REG_POINTS = 16'h003C;
  localparam logic [15:0] REG_DBG_ADDR = 16'h0040;
  localparam logic [15:0] REG_DBG_DATA0 = 16'h0044;
  localparam logic [15:0] REG_DBG_CMD = 16'h0054;
  localparam logic [15:0] BANK0_BASE = 16'h0200;
  localparam logic [15:0] BANK1_BASE = 16'h0400;
  localparam logic [15:0] BANK_WSET = 16'h0140;
  localparam logic [15:0] WIN_BEAM = 16'h1000;
  localparam logic [15:0] WIN_AZ = 16'h2000;
  localparam logic [15:0] WIN_CTR = 16'h3000;
  localparam logic [15:0] WIN_WGT = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h564F5801;

  // BANK_STATUS after rst_n: bank 0 active and busy, weight set 0 busy, idle
  localparam logic [31:0] STATUS_RESET = 32'h00030104;

  // the same state with the roles of banks 0 and 1 and of weight sets 0 and 1 exchanged
  localparam logic [31:0] STATUS_RESET_SWAPPED = 32'h00030209;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int LOST = -1;

  // NPU behaviour on bev_ready
  localparam int BEV_ALWAYS = 0;
  localparam int BEV_HOLD = 1;
  localparam int BEV_1101 = 2;
  localparam int BEV_RANDOM = 3;

  // reset kinds of the phase sweeps
  localparam int KIND_CLK = 0;
  localparam int KIND_AXI = 1;
  localparam int KIND_BOTH = 2;

  // minimum reset lengths, from the interface specification, section Resets
  localparam int RST_MIN_CLK = 8;
  localparam int AXI_RST_MIN_AXI = 4;

  localparam int AXI_TIMEOUT = 2000;
  localparam int POINT_TIMEOUT = 400000;
  localparam int POLL_LIMIT = 200000;
  localparam int BIST_TIMEOUT = 20000;
  localparam int SWEEP_OFFSETS = 40;
  localparam int BIST_WRITE_OFFSETS = 24;
  localparam int RESTART_LEADS = 8;

  // March C- over 256 words, one operation a cycle, from the specification,
  // section Test
  localparam int MARCH_CYCLES = 2560;

  // ports
  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         pt_valid;
  logic         pt_ready;
  logic [47:0]  pt_data;
  logic         bev_valid;
  logic         bev_ready;
  logic [127:0] bev_data;
  logic [23:0]  bev_tag;
  logic         bev_last;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  vox dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .pt_valid      (pt_valid),
    .pt_ready      (pt_ready),
    .pt_data       (pt_data),
    .bev_valid     (bev_valid),
    .bev_ready     (bev_ready),
    .bev_data      (bev_data),
    .bev_tag       (bev_tag),
    .bev_last      (bev_last),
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
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // macro numbering, from the interface specification, section Macro numbering
  string macro_instance [20];
  int    macro_bits [20];

  initial begin
    macro_instance = '{"u_bin/u_beam_mem", "u_bin/u_az_mem",
                       "u_win/u_ring_mem0", "u_win/u_ring_mem1", "u_win/u_ring_mem2",
                       "u_win/u_ring_mem3", "u_win/u_ring_mem4", "u_win/u_ring_mem5",
                       "u_win/u_ring_mem6", "u_win/u_ring_mem7",
                       "u_win/u_sum_mem0", "u_win/u_sum_mem1", "u_win/u_sum_mem2",
                       "u_win/u_sum_mem3",
                       "u_enc/u_wgt_mem",
                       "u_enc/u_pool_mem0", "u_enc/u_pool_mem1", "u_enc/u_pool_mem2",
                       "u_enc/u_pool_mem3",
                       "u_scat/u_ctr_mem"};
    for (int m = 0; m < 20; m++) begin
      macro_bits[m] = (m == 0) ? 64 : 128;
    end
  end

  // clocks: axi_clk rises on every second rising edge of clk
  real     period_ns;
  longint  cycle;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // every input changes at a falling edge of clk, and the AXI inputs only at
  // the one just before a rising edge of axi_clk, so nothing races the design
  task automatic clk_step();
    @(negedge clk);
  endtask

  task automatic axi_step();
    @(negedge clk);
    while (axi_clk !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  // errors and random numbers
  int errors;
  int notes;
  bit verbose;
  longint unsigned seed_main;
  longint unsigned seed_npu;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [31:0] next_random(inout longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[47:16];
  endfunction

  function automatic logic [31:0] random32();
    return next_random(seed_main);
  endfunction

  // reset state as the design sampled it
  logic rst_seen;
  logic axi_rst_seen;
  bit   clk_reset_acted;
  bit   axi_reset_acted;

  always @(posedge clk) begin
    rst_seen <= rst_n;
    if (rst_n === 1'b0) begin
      clk_reset_acted <= 1'b1;
    end
  end

  always @(posedge axi_clk) begin
    axi_rst_seen <= axi_rst_n;
    if (axi_rst_n === 1'b0) begin
      axi_reset_acted <= 1'b1;
    end
  end

  // case store
  logic [63:0]  ops [0:OPS_DEPTH-1];
  logic [159:0] beats [0:BEATS_DEPTH-1];
  string        case_name;
  int           ops_total;
  int           beats_total;
  int           beats_received;
  bit           beats_armed;
  int           op_index;
  int           first_point_op;
  int           last_point_op;
  int           points_sent;
  bit           abort;
  bit           swap_banks;
  longint       first_point_edge;
  longint       last_point_edge;
  longint       first_beat_edge;
  longint       last_beat_edge;
  longint       flush_done_cycle;
  longint       first_drain_cycle;

  // what the bench knows of the design's state
  bit     enable_may_be_set;
  longint enable_clear_cycle;
  bit     beats_frozen;
  int     bev_mode;
  int     bev_phase;
  int     bev_style;
  int     bev_style_left;
  bit     npu_saw_valid;
  bit     axi_random_delay;
  int     axi_requests;

  // AXI bookkeeping for the write-before-read check
  longint aw_accept_cycle;
  longint ar_accept_cycle;

  task automatic load_case(input string name);
    string path;
    for (int i = 0; i < OPS_DEPTH; i++) begin
      ops[i] = '0;
    end
    for (int i = 0; i < BEATS_DEPTH; i++) begin
      beats[i] = '0;
    end
    path = {"tests/cases/", name, "/ops.hex"};
    $readmemh(path, ops);
    path = {"tests/cases/", name, "/beats.hex"};
    $readmemh(path, beats);

    ops_total = 0;
    first_point_op = -1;
    last_point_op = -1;
    for (int i = 0; i < OPS_DEPTH; i++) begin
      if (ops[i][63:60] == OP_POINT) begin
        if (first_point_op < 0) begin
          first_point_op = i;
        end
        last_point_op = i;
      end
      if (ops[i][63:60] == OP_END) begin
        ops_total = i + 1;
        break;
      end
    end
    if (ops_total == 0) begin
      fail($sformatf("case %s: no END operation in its ops.hex", name));
    end

    beats_total = -1;
    for (int i = 0; i < BEATS_DEPTH; i++) begin
      if (beats[i] === {160{1'b1}}) begin
        beats_total = i;
        break;
      end
    end
    if (beats_total < 0) begin
      fail($sformatf("case %s: no end marker in its beats.hex", name));
      beats_total = 0;
    end

    case_name = name;
    beats_received = 0;
    beats_armed = 1'b1;
    beats_frozen = 1'b0;
    points_sent = 0;
    first_point_edge = -1;
    first_beat_edge = -1;
    last_beat_edge = -1;
    flush_done_cycle = -1;
    first_drain_cycle = -1;
    $display("case %s: %0d operations, %0d points, %0d beats", name, ops_total,
             count_points(), beats_total);
  endtask

  function automatic int count_points();
    int n = 0;
    for (int i = 0; i < ops_total; i++) begin
      if (ops[i][63:60] == OP_POINT) begin
        n++;
      end
    end
    return n;
  endfunction

  // resets
  task automatic hold_rst_n(input int cycles);
    rst_n = 1'b0;
    enable_may_be_set = 1'b0;
    enable_clear_cycle = cycle + 1;
    repeat (cycles) begin
      clk_step();
    end
    rst_n = 1'b1;
  endtask

  // axi_rst_n changes at the falling edge of clk while axi_clk is high, so the
  // master sees it one drive point before the design samples it
  task automatic hold_axi_rst_n(input int axi_cycles);
    while (axi_clk !== 1'b1) begin
      clk_step();
    end
    axi_rst_n = 1'b0;
    repeat (2 * axi_cycles) begin
      clk_step();
    end
    axi_rst_n = 1'b1;
  endtask

  task automatic apply_resets(input int kind, input int clk_cycles, input int axi_cycles);
    fork
      begin
        if (kind != KIND_AXI) begin
          hold_rst_n(clk_cycles);
        end
      end
      begin
        if (kind != KIND_CLK) begin
          hold_axi_rst_n(axi_cycles);
        end
      end
    join
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    pt_valid = 1'b0;
    pt_data = '0;
    bev_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    bist_start = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    abort = 1'b0;
    swap_banks = 1'b0;
    enable_may_be_set = 1'b0;
    beats_armed = 1'b0;
    beats_frozen = 1'b0;
    bev_mode = BEV_ALWAYS;
    axi_random_delay = 1'b0;
    apply_resets(KIND_BOTH, 16, 8);
    repeat (4) begin
      clk_step();
    end
  endtask

  // AXI master
  longint response_cycle;

  task automatic axi_start();
    while (axi_clk !== 1'b0 || axi_rst_n !== 1'b1 || axi_rst_seen !== 1'b1) begin
      clk_step();
    end
  endtask

  task automatic response_delay();
    int delay;
    if (axi_random_delay) begin
      delay = random32() % 4;
      repeat (delay) begin
        if (axi_rst_n !== 1'b1) begin
          return;
        end
        axi_step();
      end
    end
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output int resp);
    int waited;
    axi_start();
    if (addr == REG_CTRL && data[0]) begin
      enable_may_be_set = 1'b1;
    end
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    axi_requests++;
    waited = 0;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
      if (axi_rst_n !== 1'b1) begin
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write 0x%04h: not accepted", addr));
        break;
      end
      axi_step();
    end
    if (axi_rst_n !== 1'b1 || waited > AXI_TIMEOUT) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      resp = LOST;
      return;
    end
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 16'(random32());
    s_axi_wdata = random32();

    response_delay();
    s_axi_bready = 1'b1;
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      if (axi_rst_n !== 1'b1) begin
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write 0x%04h: no response", addr));
        break;
      end
      axi_step();
    end
    if (axi_rst_n !== 1'b1 || waited > AXI_TIMEOUT) begin
      s_axi_bready = 1'b0;
      resp = LOST;
      return;
    end
    resp = int'(s_axi_bresp);
    response_cycle = cycle;
    axi_step();
    s_axi_bready = 1'b0;
    if (addr == REG_CTRL && !data[0] && resp == OKAY) begin
      enable_may_be_set = 1'b0;
      enable_clear_cycle = cycle + 2;
    end
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output int resp);
    int waited;
    axi_start();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    axi_requests++;
    waited = 0;
    data = 'x;
    while (s_axi_arready !== 1'b1) begin
      if (axi_rst_n !== 1'b1) begin
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read 0x%04h: not accepted", addr));
        break;
      end
      axi_step();
    end
    if (axi_rst_n !== 1'b1 || waited > AXI_TIMEOUT) begin
      s_axi_arvalid = 1'b0;
      resp = LOST;
      return;
    end
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'(random32());

    response_delay();
    s_axi_rready = 1'b1;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      if (axi_rst_n !== 1'b1) begin
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read 0x%04h: no response", addr));
        break;
      end
      axi_step();
    end
    if (axi_rst_n !== 1'b1 || waited > AXI_TIMEOUT) begin
      s_axi_rready = 1'b0;
      resp = LOST;
      return;
    end
    resp = int'(s_axi_rresp);
    data = s_axi_rdata;
    response_cycle = cycle;
    axi_step();
    s_axi_rready = 1'b0;
  endtask

  // checked accesses outside the cases
  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input int expected);
    int resp;
    axi_write(addr, data, resp);
    if (resp != expected) begin
      fail($sformatf("write 0x%04h = 0x%08h: response %0d, expected %0d", addr, data, resp, expected));
    end
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected,
                             input logic [31:0] care, input int expected_resp);
    int resp;
    logic [31:0] data;
    axi_read(addr, data, resp);
    if (resp != expected_resp) begin
      fail($sformatf("read 0x%04h: response %0d, expected %0d", addr, resp, expected_resp));
    end else if ($isunknown(data & care) || ((data ^ expected) & care) != 0) begin
      fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, expected, care));
    end
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data);
    int resp;
    axi_read(addr, data, resp);
    if (resp != OKAY) begin
      fail($sformatf("read 0x%04h: response %0d", addr, resp));
    end
  endtask

  // a case written for bank 1 and weight set 1 runs on bank 0 and weight set 0
  // while swap_banks is set, so it can be replayed when bank 1 is still active
  function automatic logic [15:0] map_addr(input logic [15:0] addr);
    if (!swap_banks) begin
      return addr;
    end
    if (addr >= BANK0_BASE && addr < BANK1_BASE) begin
      return addr + 16'h0200;
    end
    if (addr >= BANK1_BASE && addr < BANK1_BASE + 16'h0200) begin
      return addr - 16'h0200;
    end
    if (addr >= WIN_WGT && addr < WIN_WGT + 16'h0800) begin
      return addr ^ 16'h0400;
    end
    return addr;
  endfunction

  function automatic logic [31:0] map_value(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] mapped;
    mapped = value;
    if (!swap_banks) begin
      return value;
    end
    if ((addr & 16'hFFFC) == BANK0_BASE + BANK_WSET || (addr & 16'hFFFC) == BANK1_BASE + BANK_WSET) begin
      if (!value[1]) begin
        mapped[0] = ~value[0];
      end
    end
    if ((addr & 16'hFFFC) == REG_BANK_STATUS) begin
      mapped[0] = ~value[0];
      mapped[2] = value[3];
      mapped[3] = value[2];
      mapped[8] = value[9];
      mapped[9] = value[8];
    end
    return mapped;
  endfunction

  // case replay
  task automatic replay();
    logic [63:0] op;
    for (op_index = 0; op_index < ops_total; op_index++) begin
      if (abort) begin
        break;
      end
      op = ops[op_index];
      if (op[63:60] != OP_POINT) begin
        pt_valid = 1'b0;
      end
      case (op[63:60])
        OP_POINT: op_point(op);
        OP_WRITE: op_write(op);
        OP_READ: op_read(op);
        OP_DRAIN: op_drain();
        OP_WAIT: op_wait(op);
        OP_END: op_end();
        default: begin
          fail($sformatf("case %s: operation %0d has unknown opcode %0h", case_name, op_index, op[63:60]));
          abort = 1'b1;
        end
      endcase
    end
    pt_valid = 1'b0;
  endtask

  task automatic op_point(input logic [63:0] op);
    int gap;
    int waited;
    gap = int'(op[59:48]);
    if (gap > 0) begin
      pt_valid = 1'b0;
      pt_data = 48'({random32(), random32()});
      repeat (gap) begin
        clk_step();
        if (abort) begin
          return;
        end
      end
    end
    pt_valid = 1'b1;
    pt_data = op[47:0];
    waited = 0;
    while (pt_ready !== 1'b1) begin
      clk_step();
      if (abort) begin
        pt_valid = 1'b0;
        return;
      end
      if (++waited > POINT_TIMEOUT) begin
        fail($sformatf("case %s: point of operation %0d not taken", case_name, op_index));
        abort = 1'b1;
        pt_valid = 1'b0;
        return;
      end
    end

    // taken at the next edge
    last_point_edge = cycle + 1;
    if (first_point_edge < 0) begin
      first_point_edge = last_point_edge;
    end
    points_sent++;
    clk_step();
  endtask

  task automatic op_write(input logic [63:0] op);
    logic [15:0] addr;
    logic [31:0] data;
    int expected;
    int resp;
    addr = map_addr(op[47:32]);
    data = map_value(op[47:32], op[31:0]);
    expected = op[48] ? SLVERR : OKAY;
    if (op[49]) begin
      wait_status(17);
    end
    if (abort) begin
      return;
    end
    axi_write(addr, data, resp);
    if (!abort && resp != expected) begin
      fail($sformatf("case %s, operation %0d: write 0x%04h = 0x%08h answered %0d, expected %0d",
                     case_name, op_index, addr, data, resp, expected));
    end
  endtask

  task automatic op_read(input logic [63:0] op);
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] expected_data;
    int expected;
    int resp;
    addr = map_addr(op[47:32]);
    expected_data = map_value(op[47:32], op[31:0]);
    expected = op[48] ? SLVERR : OKAY;
    if (op[50]) begin
      wait_status(17);
    end
    if (abort) begin
      return;
    end
    axi_read(addr, data, resp);
    if (abort) begin
      return;
    end
    if (resp != expected) begin
      fail($sformatf("case %s, operation %0d: read 0x%04h answered %0d, expected %0d",
                     case_name, op_index, addr, resp, expected));
    end else if (!op[49] && data !== expected_data) begin
      fail($sformatf("case %s, operation %0d: read 0x%04h = 0x%08h, expected 0x%08h",
                     case_name, op_index, addr, data, expected_data));
    end
  endtask

  task automatic wait_status(input int bit_index);
    logic [31:0] data;
    int resp;
    int polls;
    polls = 0;
    forever begin
      axi_read(REG_BANK_STATUS, data, resp);
      if (abort) begin
        return;
      end
      if (resp != OKAY) begin
        fail($sformatf("case %s, operation %0d: BANK_STATUS poll answered %0d", case_name, op_index, resp));
        abort = 1'b1;
        return;
      end
      if (data[bit_index] === 1'b1) begin
        return;
      end
      if (++polls > POLL_LIMIT) begin
        fail($sformatf("case %s, operation %0d: BANK_STATUS bit %0d never set", case_name, op_index, bit_index));
        abort = 1'b1;
        return;
      end
    end
  endtask

  // FLUSH acts on the window at once, so the points still in binning must
  // reach it first, as for a write with the sync bit
  task automatic op_drain();
    int resp;
    int quiet;
    int waited;
    if (first_drain_cycle < 0) begin
      first_drain_cycle = cycle;
    end
    wait_status(17);
    if (abort) begin
      return;
    end
    axi_write(REG_FLUSH, 32'h1, resp);
    if (abort) begin
      return;
    end
    if (resp != OKAY) begin
      fail($sformatf("case %s, operation %0d: FLUSH answered %0d", case_name, op_index, resp));
    end
    if (flush_done_cycle < 0) begin
      flush_done_cycle = cycle;
    end
    wait_status(16);
    if (abort) begin
      return;
    end

    // the datapath is idle: a beat still in the output register must go now
    quiet = 0;
    waited = 0;
    while (quiet < 4) begin
      clk_step();
      quiet = (bev_valid === 1'b1) ? 0 : quiet + 1;
      if (abort) begin
        return;
      end
      if (++waited > 2000) begin
        fail($sformatf("case %s, operation %0d: beats still offered after the datapath went idle",
                       case_name, op_index));
        break;
      end
    end
  endtask

  task automatic op_wait(input logic [63:0] op);
    repeat (op[31:0]) begin
      clk_step();
      if (abort) begin
        return;
      end
    end
  endtask

  task automatic op_end();
    int waited;
    waited = 0;
    while (beats_received < beats_total && !abort) begin
      clk_step();
      if (++waited > 50000) begin
        break;
      end
    end
    if (!abort && beats_received != beats_total) begin
      fail($sformatf("case %s: %0d beats received, %0d expected", case_name, beats_received, beats_total));
    end
  endtask

  task automatic play(input string name);
    load_case(name);
    abort = 1'b0;
    replay();
    if (errors == 0) begin
      $display("case %s: %0d points, %0d beats match, cycle %0d", name, points_sent, beats_received, cycle);
    end
  endtask

  // the bank roles that a case expects at its start, as software would find them
  task automatic choose_bank_roles();
    logic [31:0] status;
    swap_banks = 1'b0;
    read_value(REG_BANK_STATUS, status);
    if (status == STATUS_RESET) begin
      swap_banks = 1'b0;
    end else if (status == STATUS_RESET_SWAPPED) begin
      swap_banks = 1'b1;
    end else begin
      fail($sformatf("BANK_STATUS 0x%08h before a replay, expected 0x%08h or 0x%08h",
                     status, STATUS_RESET, STATUS_RESET_SWAPPED));
    end
  endtask

  // port monitor on the clk side
  logic   bist_done_before;
  longint bist_done_fall_edge;
  longint bist_done_rise_edge;
  logic         bev_waiting;
  logic [152:0] bev_word_held;
  logic         bev_valid_before;

  always @(negedge clk) begin
    drive_bev_ready();
    check_clk_ports();
    collect_beat();
  end

  task automatic drive_bev_ready();
    logic [31:0] r;
    r = next_random(seed_npu);
    case (bev_mode)
      BEV_HOLD: bev_ready = 1'b0;
      BEV_1101: begin
        bev_ready = (bev_phase != 2);
        bev_phase = (bev_phase + 1) % 4;
      end
      BEV_RANDOM: begin
        if (bev_style_left == 0) begin
          bev_style = r[3:0] % 5;
          bev_style_left = 64 + r[12:4];
        end
        bev_style_left--;
        case (bev_style)
          0: bev_ready = 1'b1;
          1: bev_ready = r[20];
          2: bev_ready = (bev_valid === 1'b1) && r[21:20] != 2'b00;
          3: bev_ready = npu_saw_valid && r[20];
          default: bev_ready = r[21:20] == 2'b00;
        endcase
      end
      default: bev_ready = 1'b1;
    endcase
    npu_saw_valid = (bev_valid === 1'b1) && !bev_ready;
  endtask

  task automatic check_clk_ports();
    if (bist_done_before === 1'b1 && bist_done === 1'b0) begin
      bist_done_fall_edge = cycle;
    end
    if (bist_done_before === 1'b0 && bist_done === 1'b1) begin
      bist_done_rise_edge = cycle;
    end
    bist_done_before = bist_done;
    if (!clk_reset_acted) begin
      return;
    end
    if ($isunknown({pt_ready, bev_valid, bist_done, bist_fail})) begin
      fail($sformatf("unknown value on pt_ready %b, bev_valid %b, bist_done %b or bist_fail %b",
                     pt_ready, bev_valid, bist_done, bist_fail));
    end
    if ($isunknown(scan_out)) begin
      fail("unknown value on scan_out");
    end
    if (rst_seen === 1'b0) begin
      if (pt_ready || bev_valid || bist_done || bist_fail) begin
        fail($sformatf("during rst_n: pt_ready %b, bev_valid %b, bist_done %b, bist_fail %b",
                       pt_ready, bev_valid, bist_done, bist_fail));
      end
    end
    if (pt_ready === 1'b1) begin
      if (!enable_may_be_set && cycle > enable_clear_cycle) begin
        fail("pt_ready high while CTRL.ENABLE is clear");
      end
      if (cycle == last_point_edge || cycle == last_point_edge + 1) begin
        fail("pt_ready high within two cycles of a taken point");
      end
    end
  endtask

  task automatic collect_beat();
    logic [159:0] word;
    word = {7'b0, bev_last, bev_tag, bev_data};

    // the port is judged only once rst_n has acted: a netlist starts from any
    // state, all ones included
    if (!clk_reset_acted) begin
      return;
    end

    // an offered beat holds until it is taken
    if (bev_waiting && rst_seen === 1'b1) begin
      if (bev_valid !== 1'b1) begin
        fail("bev_valid fell before the beat was taken");
      end else if (word[152:0] !== bev_word_held) begin
        fail($sformatf("beat changed while waiting: 0x%040h, was 0x%040h", word, {7'b0, bev_word_held}));
      end
    end
    if (beats_frozen && bev_valid === 1'b1 && bev_valid_before !== 1'b1) begin
      fail("a new beat was offered after BIST started");
    end
    bev_valid_before = bev_valid;
    bev_waiting = (bev_valid === 1'b1) && !bev_ready;
    bev_word_held = word[152:0];

    if (bev_valid === 1'b1 && bev_ready) begin
      if ($isunknown(word)) begin
        fail($sformatf("unknown bits in a beat: 0x%040h", word));
      end
      if (!beats_armed) begin
        fail($sformatf("beat 0x%040h taken outside a case", word));
      end else if (beats_received >= beats_total) begin
        fail($sformatf("case %s: extra beat %0d: 0x%040h", case_name, beats_received, word));
      end else if (word !== beats[beats_received]) begin
        fail($sformatf("case %s: beat %0d is last %b tag 0x%06h data 0x%032h, expected last %b tag 0x%06h data 0x%032h",
                       case_name, beats_received, word[152], word[151:128], word[127:0],
                       beats[beats_received][152], beats[beats_received][151:128],
                       beats[beats_received][127:0]));
      end
      if (verbose) begin
        $display("beat %0d cycle %0d: last %b tag 0x%06h data 0x%032h", beats_received, cycle + 1, word[152],
                 word[151:128], word[127:0]);
      end
      beats_received++;
      last_beat_edge = cycle + 1;
      if (first_beat_edge < 0) begin
        first_beat_edge = last_beat_edge;
      end
    end
  endtask

  // port monitor on the AXI side: at the drive point it samples the slave's
  // outputs, half a clk cycle after the next axi_clk edge it judges that edge
  logic       seen_awready;
  logic       seen_wready;
  logic       seen_arready;
  logic       seen_bvalid;
  logic [1:0] seen_bresp;
  logic       seen_rvalid;
  logic [1:0] seen_rresp;
  logic [31:0] seen_rdata;
  logic       b_waiting;
  logic [1:0] b_held;
  logic       r_waiting;
  logic [33:0] r_held;
  int         outstanding;

  always @(negedge clk) begin
    if (axi_clk === 1'b0) begin
      sample_axi_outputs();
    end else begin
      judge_axi_edge();
    end
  end

  task automatic sample_axi_outputs();
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_arready = s_axi_arready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = int'(s_axi_bresp);
    seen_rvalid = s_axi_rvalid;
    seen_rresp = int'(s_axi_rresp);
    seen_rdata = s_axi_rdata;
    if (!axi_reset_acted) begin
      return;
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      fail("unknown value on an AXI ready or valid");
    end
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
      fail("unknown bresp");
    end
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) begin
      fail("unknown rresp");
    end
    if (axi_rst_seen === 1'b0) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("an AXI ready or valid is high during axi_rst_n");
      end
    end
    if (b_waiting && axi_rst_seen === 1'b1) begin
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held) begin
        fail("write response changed before it was taken");
      end
    end
    if (r_waiting && axi_rst_seen === 1'b1) begin
      if (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held) begin
        fail("read response changed before it was taken");
      end
    end
  endtask

  task automatic judge_axi_edge();
    logic aw_taken;
    logic ar_taken;
    if (!axi_reset_acted) begin
      return;
    end
    if (axi_rst_seen !== 1'b1) begin
      outstanding = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      return;
    end
    if (seen_awready !== seen_wready) begin
      fail("awready and wready differ");
    end
    if (seen_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid)) begin
      fail("awready raised without a waiting write");
    end
    if (seen_arready === 1'b1 && !s_axi_arvalid) begin
      fail("arready raised without a waiting read");
    end
    aw_taken = seen_awready === 1'b1 && s_axi_awvalid && s_axi_wvalid;
    ar_taken = seen_arready === 1'b1 && s_axi_arvalid;
    if (seen_bvalid === 1'b1 && outstanding != 1) begin
      fail("bvalid without an accepted write");
    end
    if (seen_rvalid === 1'b1 && outstanding != 2) begin
      fail("rvalid without an accepted read");
    end
    if ((aw_taken || ar_taken) && outstanding != 0) begin
      fail("a second access accepted while one is outstanding");
    end
    if (aw_taken && ar_taken) begin
      fail("a write and a read accepted at one edge");
    end
    if (seen_bvalid === 1'b1 && s_axi_bready) begin
      outstanding = 0;
    end
    if (seen_rvalid === 1'b1 && s_axi_rready) begin
      outstanding = 0;
    end
    if (aw_taken) begin
      outstanding = 1;
      aw_accept_cycle = cycle;
    end
    if (ar_taken) begin
      outstanding = 2;
      ar_accept_cycle = cycle;
    end
    b_waiting = seen_bvalid === 1'b1 && !s_axi_bready;
    b_held = seen_bresp;
    r_waiting = seen_rvalid === 1'b1 && !s_axi_rready;
    r_held = {seen_rresp, seen_rdata};
  endtask

  // watchdog
  longint watchdog_cycles;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles without the run ending", cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // runs
  task automatic run_workload();
    real per_point;
    watchdog_cycles = 1200000;
    start_up();
    bev_mode = BEV_ALWAYS;
    play("workload");
    if (first_point_edge < 0 || last_beat_edge < 0) begin
      fail("workload: no point or no beat");
    end else begin
      per_point = real'(last_beat_edge - first_point_edge) / real'(points_sent);
      $display("workload: %0d points, cycles %0d to %0d", points_sent, first_point_edge, last_beat_edge);
      $display("FIGURE cycles_per_point %0.3f", per_point);
    end
  endtask

  task automatic run_traffic(input int mode);
    watchdog_cycles = 400000;
    start_up();
    bev_mode = mode;
    axi_random_delay = 1'b1;
    play("traffic");
  endtask

  task automatic run_commit();
    int middle;
    watchdog_cycles = 450000;
    start_up();
    bev_mode = BEV_1101;
    play("commit");

    // axi_rst_n alone while points flow: the datapath keeps its settings
    hold_rst_n(RST_MIN_CLK);
    clk_step();
    load_case("short");
    middle = (first_point_op + last_point_op) / 2;
    abort = 1'b0;
    fork
      replay();
      begin
        while (op_index < middle) begin
          clk_step();
        end
        hold_axi_rst_n(AXI_RST_MIN_AXI);
        repeat (200) begin
          clk_step();
        end

        // only while points flow, since a lost response would fail the replay
        if (ops[op_index][63:60] == OP_POINT) begin
          hold_axi_rst_n(25);
        end else begin
          fail("commit run: the second axi_rst_n found no point in flight");
        end
      end
    join
    check_complete();
  endtask

  task automatic check_complete();
    if (beats_received != beats_total) begin
      fail($sformatf("case %s: %0d of %0d beats", case_name, beats_received, beats_total));
    end else if (errors == 0) begin
      $display("case %s: %0d beats match", case_name, beats_received);
    end
  endtask

  task automatic run_wrap();
    watchdog_cycles = 900000;
    start_up();
    bev_mode = BEV_ALWAYS;
    play("wrap");

    // the bins case expects its counters from zero
    hold_rst_n(RST_MIN_CLK);
    clk_step();
    play("bins");
  endtask

  task automatic run_slot();
    watchdog_cycles = 400000;
    start_up();
    bev_mode = BEV_RANDOM;
    play("slot");
  endtask

  task automatic run_axi();
    watchdog_cycles = 200000;
    start_up();
    bev_mode = BEV_RANDOM;
    axi_random_delay = 1'b1;
    play("axi");
    axi_directed();
  endtask

  // directed checks of the interface specification, section AXI4-Lite behaviour
  task automatic axi_directed();
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    int resp_write;
    int resp_read;

    // ID, with address bits 1:0 ignored
    for (int low = 0; low < 4; low++) begin
      read_expect(REG_ID + low, ID_VALUE, '1, OKAY);
    end
    read_expect(REG_AXI_STATUS, 32'h0, '1, OKAY);

    // a write and a read waiting together: the write goes first
    value = random32();
    write_expect(REG_DBG_DATA0 + 4, ~value, OKAY);
    fork
      axi_write(REG_DBG_DATA0 + 4, value, resp_write);
      axi_read(REG_DBG_DATA0 + 4, data, resp_read);
    join
    if (resp_write != OKAY || resp_read != OKAY) begin
      fail($sformatf("write and read together: responses %0d and %0d", resp_write, resp_read));
    end else if (data !== value) begin
      fail($sformatf("write and read together: read 0x%08h, the write stored 0x%08h", data, value));
    end
    if (!(aw_accept_cycle < ar_accept_cycle)) begin
      fail($sformatf("write and read together: read accepted at %0d, write at %0d", ar_accept_cycle, aw_accept_cycle));
    end

    // read-only registers keep their value
    for (int a = REG_DROP_RANGE; a <= REG_POINTS; a += 4) begin
      read_value(a, previous);
      write_expect(a, ~previous, SLVERR);
      read_expect(a, previous, '1, OKAY);
    end

    // reserved bits read as zero
    write_expect(REG_DBG_ADDR, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_DBG_ADDR, 32'h0000_1FFF, '1, OKAY);
    write_expect(REG_CTRL, 32'hFFFF_FFFE, OKAY);
    read_expect(REG_CTRL, 32'h0, '1, OKAY);

    // debug words beyond the 64-bit macro's width and depth
    for (int k = 0; k < 4; k++) begin
      write_expect(REG_DBG_DATA0 + 4 * k, 32'h1111_1111 * (k + 1), OKAY);
    end
    read_value(WIN_BEAM + 8 * 3, previous);
    write_expect(REG_DBG_ADDR, {19'b0, 5'd0, 8'd131}, OKAY);
    write_expect(REG_DBG_CMD, 2, OKAY);
    read_expect(WIN_BEAM + 8 * 3, previous, '1, OKAY);
    write_expect(REG_DBG_CMD, 1, OKAY);
    for (int k = 0; k < 4; k++) begin
      read_expect(REG_DBG_DATA0 + 4 * k, 32'h0, '1, OKAY);
    end
    for (int k = 0; k < 4; k++) begin
      write_expect(REG_DBG_DATA0 + 4 * k, 32'h1111_1111 * (k + 5), OKAY);
    end
    write_expect(REG_DBG_ADDR, {19'b0, 5'd0, 8'd9}, OKAY);
    write_expect(REG_DBG_CMD, 2, OKAY);
    read_expect(WIN_BEAM + 8 * 9, 32'h5555_5555, '1, OKAY);
    read_expect(WIN_BEAM + 8 * 9 + 4, 32'h6666_6666, '1, OKAY);
    write_expect(REG_DBG_CMD, 1, OKAY);
    read_expect(REG_DBG_DATA0 + 8, 32'h0, '1, OKAY);
    read_expect(REG_DBG_DATA0 + 12, 32'h0, '1, OKAY);

    // clk-side registers answer SLVERR while rst_n is asserted
    fork
      hold_rst_n(60);
      begin
        repeat (8) begin
          clk_step();
        end
        read_expect(REG_AXI_STATUS, 32'h1, 32'h1, OKAY);
        read_expect(REG_ID, ID_VALUE, '1, OKAY);
        read_expect(REG_CTRL, 32'h0, '1, SLVERR);
        write_expect(REG_DBG_DATA0, 32'h1234_5678, SLVERR);
        read_expect(REG_BANK_STATUS, 32'h0, '1, SLVERR);
      end
    join
    repeat (8) begin
      clk_step();
    end
    read_expect(REG_AXI_STATUS, 32'h0, '1, OKAY);
    read_expect(REG_BANK_STATUS, STATUS_RESET, '1, OKAY);
    read_expect(REG_CTRL, 32'h0, '1, OKAY);
    read_expect(REG_POINTS, 32'h0, '1, OKAY);

    // busy rules after rst_n
    write_expect(BANK0_BASE + 16'h0110, 32'h0000_0123, SLVERR);
    write_expect(WIN_WGT + 16 * 7 + 12, 32'h0, SLVERR);
    write_expect(WIN_WGT + 16 * (64 * 2 + 7) + 12, 32'h0, OKAY);
    write_expect(BANK1_BASE + BANK_WSET, 32'h3, OKAY);
    write_expect(REG_COMMIT, 32'h1, OKAY);
    write_expect(REG_COMMIT, 32'h1, SLVERR);
    read_expect(REG_BANK_STATUS, 32'h0003_090E, '1, OKAY);
    write_expect(BANK1_BASE + 16'h0110, 32'h0000_0123, SLVERR);
    write_expect(WIN_WGT + 16 * (64 * 3 + 7) + 12, 32'h0, SLVERR);
    read_expect(BANK1_BASE + BANK_WSET, 32'h3, '1, OKAY);
  endtask

  // resets in every phase of a window access
  logic [127:0] sweep_word;
  logic [127:0] sentinel_word;
  localparam int SWEEP_WORD = 200;
  localparam int SENTINEL_WORD = 201;

  function automatic logic [15:0] az_lane(input int word, input int lane);
    return WIN_AZ + 16 * word + 4 * lane;
  endfunction

  task automatic write_az_word(input int word, input logic [127:0] value);
    for (int lane = 0; lane < 4; lane++) begin
      write_expect(az_lane(word, lane), value[32 * lane +: 32], OKAY);
    end
  endtask

  task automatic read_az_word(input int word, output logic [127:0] value);
    logic [31:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      read_value(az_lane(word, lane), data);
      value[32 * lane +: 32] = data;
    end
  endtask

  task automatic reset_sweep(input int kind, input bit is_write);
    logic [127:0] fresh;
    logic [127:0] word;
    logic [31:0]  data;
    int           resp;
    int           start;
    int           lane;
    longint       assert_cycle;
    string        label;

    label = $sformatf("%s during a window %s", kind == KIND_CLK ? "rst_n" : kind == KIND_AXI ? "axi_rst_n" : "both resets",
                      is_write ? "write" : "read");
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      fresh = {random32(), random32(), random32(), random32()};
      lane = offset % 4;
      if (is_write) begin
        for (int l = 0; l < 3; l++) begin
          write_expect(az_lane(SWEEP_WORD, l), fresh[32 * l +: 32], OKAY);
        end
      end
      start = axi_requests;
      assert_cycle = -1;
      fork
        begin
          if (is_write) begin
            axi_write(az_lane(SWEEP_WORD, 3), fresh[127:96], resp);
          end else begin
            axi_read(az_lane(SWEEP_WORD, lane), data, resp);
          end
        end
        begin
          while (axi_requests == start) begin
            clk_step();
          end
          repeat (offset) begin
            clk_step();
          end
          assert_cycle = cycle;
          apply_resets(kind, RST_MIN_CLK, AXI_RST_MIN_AXI);
        end
      join

      // responses allowed for this reset
      if (resp == LOST && kind == KIND_CLK) begin
        fail($sformatf("%s, offset %0d: response lost", label, offset));
      end
      if (resp == SLVERR && kind == KIND_AXI) begin
        fail($sformatf("%s, offset %0d: SLVERR", label, offset));
      end
      if (resp != OKAY && resp != SLVERR && resp != LOST) begin
        fail($sformatf("%s, offset %0d: response %0d", label, offset, resp));
      end
      if (resp == OKAY && kind != KIND_AXI && response_cycle > assert_cycle + 5) begin
        fail($sformatf("%s, offset %0d: answered OKAY %0d cycles after rst_n", label, offset,
                       response_cycle - assert_cycle));
      end
      if (!is_write && resp == OKAY && data !== sweep_word[32 * lane +: 32]) begin
        fail($sformatf("%s, offset %0d: read 0x%08h, expected 0x%08h", label, offset, data,
                       sweep_word[32 * lane +: 32]));
      end
      if (!is_write && resp == SLVERR && data !== 32'h0) begin
        fail($sformatf("%s, offset %0d: SLVERR with data 0x%08h", label, offset, data));
      end

      // an access in the first cycle after the reset
      first_access_after_reset(kind, offset, label);

      // the word took the write or kept its value, and nothing else changed
      read_az_word(SWEEP_WORD, word);
      if (is_write) begin
        if (resp == OKAY && word !== fresh) begin
          fail($sformatf("%s, offset %0d: answered OKAY, word 0x%032h, written 0x%032h", label, offset, word, fresh));
        end else if (word !== fresh && word !== sweep_word) begin
          fail($sformatf("%s, offset %0d: word 0x%032h is neither 0x%032h nor 0x%032h", label, offset,
                         word, sweep_word, fresh));
        end
        sweep_word = word;
      end else if (word !== sweep_word) begin
        fail($sformatf("%s, offset %0d: a read changed the word to 0x%032h", label, offset, word));
      end
      read_az_word(SENTINEL_WORD, word);
      if (word !== sentinel_word) begin
        fail($sformatf("%s, offset %0d: another word changed to 0x%032h", label, offset, word));
      end
    end
  endtask

  // the first access after rst_n may find the AXI side's copy of the reset
  // still asserted, so a clk-side target may answer SLVERR; the next one may not
  task automatic first_access_after_reset(input int kind, input int offset, input string label);
    logic [31:0] data;
    int resp;
    if (offset % 2 == 0) begin
      axi_read(REG_ID, data, resp);
      if (resp != OKAY || data !== ID_VALUE) begin
        fail($sformatf("%s, offset %0d: ID after the reset: response %0d, 0x%08h", label, offset, resp, data));
      end
    end else begin
      axi_read(az_lane(SENTINEL_WORD, 0), data, resp);
      if (resp == SLVERR && kind != KIND_AXI) begin
        notes++;
      end else if (resp != OKAY || data !== sentinel_word[31:0]) begin
        fail($sformatf("%s, offset %0d: window read after the reset: response %0d, 0x%08h", label, offset,
                       resp, data));
      end
    end
  endtask

  // a replay cut by a reset, at an operation (at_op >= 0) or at a cycle
  task automatic replay_with_reset(input string name, input int kind, input int at_op, input longint at_cycle);
    load_case(name);
    abort = 1'b0;
    fork
      replay();
      begin
        if (at_op >= 0) begin
          while (op_index < at_op) begin
            clk_step();
          end
        end else begin
          while (cycle < at_cycle) begin
            clk_step();
          end
        end
        @(negedge clk);
        if (kind != KIND_AXI) begin
          abort = 1'b1;
        end
        apply_resets(kind, RST_MIN_CLK, AXI_RST_MIN_AXI);
      end
    join
    beats_armed = 1'b0;
    $display("case %s cut by a reset at cycle %0d after %0d of %0d beats", name, cycle, beats_received,
             beats_total);
    pt_valid = 1'b0;
    abort = 1'b0;
    clk_step();
  endtask

  task automatic run_resets();
    longint start;
    longint length;
    longint first_point;
    longint first_beat;
    longint drain_start;
    longint flush_done;
    longint last_beat;
    longint traffic;
    longint encoding;
    watchdog_cycles = 1200000;
    start_up();
    bev_mode = BEV_ALWAYS;

    // a clean replay gives the timing of the short case, which repeats
    // exactly from the same state with bev_ready high and no response delay
    start = cycle;
    play("short");
    length = cycle - start;
    first_point = first_point_edge - start;
    first_beat = first_beat_edge - start;
    drain_start = first_drain_cycle - start;
    flush_done = flush_done_cycle - start;
    last_beat = last_beat_edge - start;
    $display("short case: %0d cycles, first point %0d, first beat %0d, DRAIN %0d, FLUSH done %0d, last beat %0d",
             length, first_point, first_beat, drain_start, flush_done, last_beat);

    // points and beats both flow there, where possible
    if (first_beat < drain_start) begin
      traffic = (first_beat + drain_start) / 2;
    end else begin
      traffic = (first_point + drain_start) / 2;
    end

    // the last sector closes at FLUSH and is encoded before its beats
    if (last_beat > flush_done) begin
      encoding = flush_done + (last_beat - flush_done) / 4;
    end else begin
      encoding = first_beat - 100;
    end

    // axi_rst_n alone in mid-traffic: the datapath goes on
    hold_rst_n(RST_MIN_CLK);
    clk_step();
    load_case("short");
    abort = 1'b0;
    start = cycle;
    fork
      replay();
      begin
        while (cycle < start + traffic) begin
          clk_step();
        end
        hold_axi_rst_n(AXI_RST_MIN_AXI);
        $display("axi_rst_n alone at cycle %0d of the short case, after %0d beats", cycle - start, beats_received);
      end
    join
    check_complete();

    // rst_n alone in mid-traffic
    hold_rst_n(RST_MIN_CLK);
    clk_step();
    replay_with_reset("short", KIND_CLK, -1, cycle + traffic);
    play("short");

    // each reset in each phase of a window write and read
    hold_rst_n(RST_MIN_CLK);
    sentinel_word = {random32(), random32(), random32(), random32()};
    sweep_word = {random32(), random32(), random32(), random32()};
    write_az_word(SENTINEL_WORD, sentinel_word);
    write_az_word(SWEEP_WORD, sweep_word);
    for (int kind = KIND_CLK; kind <= KIND_BOTH; kind++) begin
      reset_sweep(kind, 1'b1);
      reset_sweep(kind, 1'b0);
    end
    $display("reset sweeps: %0d window reads in the first cycle after rst_n answered SLVERR", notes);
    hold_rst_n(RST_MIN_CLK);
    play("short");

    // both resets at their minimum length from a random state
    hold_rst_n(RST_MIN_CLK);
    clk_step();
    bev_mode = BEV_RANDOM;
    axi_random_delay = 1'b1;
    replay_with_reset("short", KIND_BOTH, -1, cycle + 1 + random32() % length);
    bev_mode = BEV_ALWAYS;
    axi_random_delay = 1'b0;
    play("short");

    // rst_n while the last sector is being encoded
    hold_rst_n(RST_MIN_CLK);
    clk_step();
    replay_with_reset("short", KIND_CLK, -1, cycle + encoding);
    play("short");
  endtask

  // memory BIST
  longint bist_start_edge;
  longint bist_done_edge;

  task automatic pulse_bist_start();
    bist_start = 1'b1;
    bist_start_edge = cycle + 1;
    repeat (2) begin
      clk_step();
    end
    beats_frozen = 1'b1;
    repeat (2) begin
      clk_step();
    end
    bist_start = 1'b0;
  endtask

  // the monitor keeps the edge of a rise that came before the call
  task automatic wait_bist_done(output longint cycles);
    int waited;
    waited = 0;
    bist_done_edge = bist_done_rise_edge;
    while (bist_done !== 1'b1) begin
      clk_step();
      bist_done_edge = cycle;
      if (++waited > BIST_TIMEOUT) begin
        fail("BIST did not finish");
        cycles = -1;
        return;
      end
    end
    cycles = bist_done_edge - bist_start_edge;
    if (cycles < MARCH_CYCLES) begin
      fail($sformatf("BIST took %0d cycles, less than the %0d of March C-", cycles, MARCH_CYCLES));
    end
  endtask

  // pt_ready low and no new beat from here on
  task automatic bist_after_start();
    repeat (3) begin
      clk_step();
    end
    enable_may_be_set = 1'b0;
    enable_clear_cycle = cycle;
    beats_frozen = 1'b1;
    if (bist_done !== 1'b0) begin
      fail("bist_done still high after a BIST start");
    end
  endtask

  // BIST_CYCLES lies within slack cycles above the count from the pins
  task automatic check_bist_result(input logic [19:0] expected_fail, input longint cycles, input int slack);
    logic [31:0] counted;
    if (bist_fail !== (expected_fail != 0)) begin
      fail($sformatf("bist_fail %b, expected %b", bist_fail, expected_fail != 0));
    end
    read_expect(REG_BIST_STATUS, {29'b0, expected_fail != 0, 2'b10}, '1, OKAY);
    read_expect(REG_BIST_FAIL, {12'b0, expected_fail}, '1, OKAY);
    read_value(REG_BIST_CYCLES, counted);
    if (counted + 2 < cycles || counted > cycles + slack) begin
      fail($sformatf("BIST_CYCLES %0d, the bench counted %0d", counted, cycles));
    end
    read_expect(REG_CTRL, 32'h0, '1, OKAY);
    if (bist_done !== 1'b1) begin
      fail("bist_done fell before the next start");
    end
  endtask

  task automatic play_here(input string name);
    choose_bank_roles();
    play(name);
    swap_banks = 1'b0;
  endtask

  task automatic reload_after_bist();
    beats_frozen = 1'b0;
    bev_mode = BEV_ALWAYS;
    play_here("short");
  endtask

  // a replay of the short case cut by BIST once beats_received reaches at_beat
  task automatic replay_with_bist(input int at_beat, input int hold_cycles);
    longint cycles;
    choose_bank_roles();
    load_case("short");
    abort = 1'b0;
    fork
      replay();
      begin
        while (beats_received < at_beat || bev_valid !== 1'b1) begin
          clk_step();
        end
        repeat (hold_cycles) begin
          clk_step();
        end
        pulse_bist_start();
        abort = 1'b1;
        bist_after_start();
        repeat (hold_cycles) begin
          clk_step();
          if (bist_done === 1'b1) begin
            fail("BIST finished while a beat was held");
          end
        end
        bev_mode = BEV_ALWAYS;
        wait_bist_done(cycles);
        check_bist_result('0, cycles, 2);
      end
    join
    abort = 1'b0;
    swap_banks = 1'b0;
    $display("BIST started after %0d of %0d beats, %0d beats taken, BIST took %0d cycles", at_beat,
             beats_total, beats_received, cycles);
  endtask

  // A start in the first cycle after bist_done rises, while a window read that
  // the clk side took in the last cycle of the run still keeps it busy. The
  // read is issued earlier by one cycle every two tries, which start in
  // either phase of axi_clk, until it is answered OKAY, which it is only when the clk side
  // carried it out between the two runs. The second run must be complete.
  task automatic bist_restart_sweep(input longint clean_cycles);
    longint done_edge;
    longint cycles;
    logic [31:0] data;
    int resp;
    int served;
    served = 0;
    for (int lead = 0; lead < RESTART_LEADS && served == 0; lead++) begin
      for (int phase = 0; phase < 2 && served == 0; phase++) begin
        while (axi_clk !== 1'(phase)) begin
          clk_step();
        end
        pulse_bist_start();
        bist_after_start();
        done_edge = bist_start_edge + clean_cycles;
        resp = LOST;
        fork
          begin
            while (cycle < done_edge - lead) begin
              clk_step();
            end
            axi_read(WIN_AZ + 16 * 7, data, resp);
          end
          begin
            while (cycle < done_edge - 1) begin
              clk_step();
            end
            if (bist_done !== 1'b0) begin
              fail("BIST ended before its clean length");
            end
            pulse_bist_start();
            if (bist_done_rise_edge != done_edge) begin
              fail($sformatf("BIST from the pin ended at edge %0d, the clean run at %0d", bist_done_rise_edge,
                             done_edge));
            end
            bist_after_start();
            wait_bist_done(cycles);
          end
        join
        if (resp != OKAY && resp != SLVERR) begin
          fail($sformatf("window read at the end of BIST, %0d cycles ahead: response %0d", lead, resp));
        end
        check_bist_result('0, cycles, 2);
        if (resp == OKAY) begin
          served++;
          $display("BIST restart with a window read %0d cycles ahead of bist_done, cycle %0d: %0d cycles", lead,
                   cycle, cycles);
        end
      end
    end
    if (served == 0) begin
      fail("no window read was carried out between two BIST runs");
    end
  endtask

  task automatic run_bist();
    longint cycles;
    logic [31:0] data;
    logic [19:0] expected;
    int resp;
    int first_okay;
    bit seen_running;
    watchdog_cycles = 1200000;
    start_up();
    bev_mode = BEV_ALWAYS;
    play("short");

    // clean run from the pin, datapath idle
    pulse_bist_start();
    bist_after_start();
    wait_bist_done(cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    check_bist_result('0, cycles, 2);
    bist_restart_sweep(cycles);
    reload_after_bist();

    // clean runs from BIST_CTRL, where the fall of bist_done marks the start
    // request: first with the bus quiet
    write_expect(REG_BIST_CTRL, 32'h1, OKAY);
    while (bist_done === 1'b1) begin
      clk_step();
    end
    bist_start_edge = bist_done_fall_edge;
    bist_after_start();
    wait_bist_done(cycles);
    check_bist_result('0, cycles, 2);

    // then with accesses meanwhile, which only the BIST status registers answer
    write_expect(REG_BIST_CTRL, 32'h1, OKAY);
    while (bist_done === 1'b1) begin
      clk_step();
    end
    bist_start_edge = bist_done_fall_edge;
    bist_after_start();
    read_expect(REG_CTRL, 32'h0, '1, SLVERR);
    write_expect(REG_CTRL, 32'h1, SLVERR);
    enable_may_be_set = 1'b0;
    write_expect(WIN_AZ + 16 * 3 + 12, 32'h0, SLVERR);
    read_expect(REG_BIST_FAIL, 32'h0, '1, OKAY);
    seen_running = 1'b0;
    do begin
      read_value(REG_BIST_STATUS, data);
      if (data[0]) begin
        seen_running = 1'b1;
      end
    end while (!data[1] && cycle < bist_start_edge + BIST_TIMEOUT);
    if (!seen_running) begin
      fail("BIST_STATUS never showed the run");
    end
    wait_bist_done(cycles);
    check_bist_result('0, cycles, 2);

    // one stuck bit in each macro in turn
    for (int m = 0; m < 20; m++) begin
      vox_sram_fault::stuck_macro = m;
      vox_sram_fault::stuck_bit = random32() % macro_bits[m];
      vox_sram_fault::stuck_value = random32() & 1;
      pulse_bist_start();
      bist_after_start();
      wait_bist_done(cycles);
      expected = 20'b1 << m;
      read_value(REG_BIST_FAIL, data);
      if (data !== {12'b0, expected} || bist_fail !== 1'b1) begin
        fail($sformatf("macro %0d (%s) bit %0d stuck at %0d: BIST_FAIL 0x%05h, bist_fail %b", m,
                       macro_instance[m], vox_sram_fault::stuck_bit, vox_sram_fault::stuck_value,
                       data, bist_fail));
      end
    end
    vox_sram_fault::stuck_macro = -1;
    pulse_bist_start();
    bist_after_start();
    wait_bist_done(cycles);
    check_bist_result('0, cycles, 2);

    // start while the first beat is held by bev_ready low
    bev_mode = BEV_HOLD;
    beats_frozen = 1'b0;
    replay_with_bist(0, 100);
    if (beats_received != 1) begin
      fail($sformatf("held beat: %0d beats taken, expected the held one", beats_received));
    end
    reload_after_bist();

    // start in the middle of the beats
    bev_mode = BEV_1101;
    replay_with_bist(beats_total / 2, 0);
    reload_after_bist();

    // start with a window write in flight
    first_okay = -1;
    for (int offset = 0; offset < BIST_WRITE_OFFSETS; offset++) begin
      int start;
      for (int l = 0; l < 3; l++) begin
        write_expect(WIN_CTR + 16 * 5 + 4 * l, random32(), OKAY);
      end
      start = axi_requests;
      fork
        axi_write(WIN_CTR + 16 * 5 + 12, random32(), resp);
        begin
          while (axi_requests == start) begin
            clk_step();
          end
          repeat (offset) begin
            clk_step();
          end
          pulse_bist_start();
          bist_after_start();
          wait_bist_done(cycles);
        end
      join
      if (resp != OKAY && resp != SLVERR) begin
        fail($sformatf("window write with BIST starting %0d cycles later: response %0d", offset, resp));
      end
      if (resp == OKAY && first_okay < 0) begin
        first_okay = offset;
      end
      if (resp == SLVERR && first_okay >= 0) begin
        fail($sformatf("window write with BIST starting %0d cycles later: SLVERR, but OKAY at %0d", offset,
                       first_okay));
      end
      check_bist_result('0, cycles, 2);
    end
    $display("window write before BIST: SLVERR below %0d cycles, OKAY from there", first_okay);
    reload_after_bist();
  endtask

  // main
  initial begin
    string test;
    longint unsigned seed;
    errors = 0;
    notes = 0;
    axi_requests = 0;
    outstanding = 0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    bev_waiting = 1'b0;
    bev_valid_before = 1'b0;
    bev_phase = 0;
    bev_style = 0;
    bev_style_left = 0;
    npu_saw_valid = 1'b0;
    clk_reset_acted = 1'b0;
    axi_reset_acted = 1'b0;
    last_point_edge = -10;
    enable_clear_cycle = 0;
    response_cycle = 0;
    aw_accept_cycle = 0;
    ar_accept_cycle = 0;
    watchdog_cycles = 100000;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_main = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'h0000_0100_0000_01B3);
    seed_npu = seed_main ^ 64'h5851_F42D_4C95_7F2D;
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    case (test)
      "workload": run_workload();
      "traffic_1101": run_traffic(BEV_1101);
      "traffic_random": run_traffic(BEV_RANDOM);
      "axi": run_axi();
      "commit": run_commit();
      "wrap": run_wrap();
      "slot": run_slot();
      "resets": run_resets();
      "bist": run_bist();
      default: fail($sformatf("unknown test %s", test));
    endcase

    repeat (10) begin
      clk_step();
    end
    $display("test %s: %0d errors, %0d cycles", test, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
