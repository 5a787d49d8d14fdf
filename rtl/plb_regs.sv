// Register port on cfg_clk and the register file behind it on clk.
module plb_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        rst_at_cfg,       // clk-domain reset, on cfg_clk
  input  logic        cfg_req,
  input  logic        cfg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_addr,         // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [9:0]  pass_beats,
  output logic [19:0] radius_sq,
  input  logic        status_init,
  input  logic        status_busy,
  input  logic        status_mbist_done,
  input  logic        status_mbist_fail,
  input  logic        pass_end,
  input  logic [3:0]  pass_overflow,
  input  logic [31:0] pass_cycles,
  input  logic [31:0] pass_pairs,
  input  logic [31:0] pass_wload,
  input  logic [23:0] mbist_fail_map
);

  // PORT REGISTERS (cfg_clk)
  // Only req_q is reset. The others load while req_q is low and hold while
  // it is high, so a request that survives a reset edge keeps the address
  // and data that came with it.
  logic        req_q;
  logic        we_q;
  logic [13:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!req_q) begin
      we_q <= cfg_we;
      addr_q <= cfg_addr[15:2];
      wdata_q <= cfg_wdata;
    end
  end

  // HANDSHAKE (cfg_clk)
  // rst_at_cfg rises with rst_n and falls on the second cfg_clk edge after
  // rst_n rises. While it is high xack_s may still carry the acknowledge of
  // an access that the clk reset undid, so REQUEST ignores it. Since
  // rst_at_cfg rises asynchronously, each decision on it is taken by one
  // flop: REQUEST's by rst_req_q, whose output both the state bits and xreq
  // take, and the acknowledge's by ack_q, which decides, on the edge on
  // which cfg_ack would rise, whether the clk domain is out of reset; OFFER
  // follows it and asks for the access again if not. A raised acknowledge
  // stands until the requester lowers cfg_req.
  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    CAPTURE,
    OFFER,
    ACKNOWLEDGE
  } cfg_state_t;

  cfg_state_t  state;
  logic        xreq;
  logic        ack_q;
  logic        xack;
  logic        xack_s;
  logic [31:0] hold;

  plb_sync u_xack_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (xack),
    .q   (xack_s)
  );

  logic        rst_req_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      rst_req_q <= 1'b1;
    end else begin
      rst_req_q <= rst_at_cfg;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state <= IDLE;
      xreq <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_q) begin
            state <= REQUEST;
            xreq <= 1'b1;
          end
        end
        REQUEST: begin
          if (xack_s && !rst_req_q) begin
            state <= CAPTURE;
            xreq <= 1'b0;
          end
        end
        CAPTURE: begin
          state <= OFFER;
          ack_q <= !rst_at_cfg;
        end
        OFFER: begin
          if (ack_q) begin
            state <= ACKNOWLEDGE;
          end else begin
            state <= REQUEST;
            xreq <= 1'b1;
          end
        end
        default: begin
          if (!req_q && !xack_s) begin
            state <= IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign cfg_ack = ack_q;

  always_ff @(posedge cfg_clk) begin
    if (state == CAPTURE) begin
      cfg_rdata <= hold;
    end
  end

  // ACCESS (clk)
  // we_q, addr_q and wdata_q have been stable since before xreq rose.
  logic xreq_s;
  logic access;

  plb_sync u_xreq_sync (
    .clk (clk),
    .rst (rst),
    .d   (xreq),
    .q   (xreq_s)
  );

  assign access = xreq_s && !xack;

  always_ff @(posedge clk) begin
    if (rst) begin
      xack <= 1'b0;
    end else begin
      xack <= xreq_s;
    end
  end

  // REGISTERS (clk)
  logic [31:0] scratch;
  logic [3:0]  overflow;
  logic [7:0]  passes;
  logic [31:0] cycles;
  logic [31:0] pairs;
  logic [31:0] wload_max;
  logic        write;

  assign write = access && we_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_beats <= 10'h3ff;
      radius_sq <= 20'h10000;
      scratch <= 32'd0;
    end else if (write) begin
      if (addr_q == 14'h1) begin
        pass_beats <= wdata_q[9:0];
      end
      if (addr_q == 14'h2) begin
        radius_sq <= wdata_q[19:0];
      end
      if (addr_q == 14'h8) begin
        scratch <= wdata_q;
      end
    end
  end

  // LAST PASS RESULTS
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 4'd0;
      passes <= 8'd0;
      cycles <= 32'd0;
      pairs <= 32'd0;
      wload_max <= 32'd0;
    end else if (pass_end) begin
      overflow <= pass_overflow;
      passes <= passes + 8'd1;
      cycles <= pass_cycles;
      pairs <= pass_pairs;
      wload_max <= pass_wload;
    end
  end

  // READ DATA
  logic [31:0] read_word;

  always_comb begin
    case (addr_q)
      14'h0: read_word = 32'h504c4201;
      14'h1: read_word = {22'd0, pass_beats};
      14'h2: read_word = {12'd0, radius_sq};
      14'h3: read_word = {16'd0, passes, overflow, status_mbist_fail, status_mbist_done, status_busy, status_init};
      14'h4: read_word = cycles;
      14'h5: read_word = pairs;
      14'h6: read_word = wload_max;
      14'h7: read_word = {8'd0, mbist_fail_map};
      14'h8: read_word = scratch;
      default: read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      hold <= read_word;
    end
  end

endmodule
