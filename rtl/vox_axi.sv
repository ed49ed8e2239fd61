// AXI4-Lite slave of the register port, one access at a time. ID and
// AXI_STATUS are answered here; every other access goes to the clk domain
// over a toggle handshake and is answered when its acknowledge comes back.
// While the clk domain is seen in reset, those accesses answer SLVERR and the
// request toggle is held at 0, so the handshake restarts from 0 on both sides.
module vox_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req_toggle,
  output logic        req_we,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  localparam logic [31:0] ID_VALUE = 32'h564F_5801;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_ACK,
    WRITE_RESP,
    READ_RESP
  } state_t;

  state_t      state;
  logic        clk_rst_n_q;
  logic        clk_in_reset;
  logic        local_target;
  logic        respond;
  logic        response_error;
  logic [31:0] response_data;

  // clk-side reset as seen here; the clocks share a root
  always_ff @(posedge axi_clk) begin
    clk_rst_n_q <= rst_n;
  end

  assign clk_in_reset = ~clk_rst_n_q;

  // ID and AXI_STATUS
  assign local_target = req_addr[15:3] == '0;

  // response of the current access
  always_comb begin
    respond = 1'b0;
    response_error = 1'b0;
    response_data = '0;
    case (state)
      DECODE: begin
        if (local_target) begin
          respond = 1'b1;
          response_error = req_we;
          if (!req_we) begin
            response_data = req_addr[2] ? {31'b0, clk_in_reset} : ID_VALUE;
          end
        end else if (clk_in_reset) begin
          respond = 1'b1;
          response_error = 1'b1;
        end
      end
      WAIT_ACK: begin
        if (clk_in_reset) begin
          respond = 1'b1;
          response_error = 1'b1;
        end else if (ack_toggle == req_toggle) begin
          respond = 1'b1;
          response_error = ack_err;
          response_data = ack_err ? '0 : ack_rdata;
        end
      end
      default: begin
      end
    endcase
  end

  // access sequence
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
      req_toggle <= 1'b0;
      req_we <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;

      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            req_we <= 1'b1;
            req_addr <= {s_axi_awaddr[15:2], 2'b00};
            req_wdata <= s_axi_wdata;
            state <= DECODE;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            req_we <= 1'b0;
            req_addr <= {s_axi_araddr[15:2], 2'b00};
            state <= DECODE;
          end
        end

        DECODE: begin
          if (!respond) begin
            req_toggle <= ~req_toggle;
            state <= WAIT_ACK;
          end
        end

        WRITE_RESP: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_RESP: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
        end
      endcase

      if (respond) begin
        if (req_we) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= response_error ? RESP_SLVERR : RESP_OKAY;
          state <= WRITE_RESP;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rdata <= response_data;
          s_axi_rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
          state <= READ_RESP;
        end
      end

      // The clk side clears its acknowledge a few cycles into rst_n, so the
      // request toggle must be back at 0 by then.
      if (clk_in_reset) begin
        req_toggle <= 1'b0;
      end
    end
  end

endmodule
