// Sorted store control: scatter writes, range reads for four partitions and the return path.
module plb_store (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          store_wr_valid,
  input  logic [10:0]   store_wr_index,
  input  logic [63:0]   store_wr_data,
  input  logic [3:0]    req_valid,
  output logic [3:0]    req_ready,
  input  logic [43:0]   req_first,
  input  logic [35:0]   req_count,
  input  logic [3:0]    req_held,
  output logic [3:0]    rsp_valid,
  output logic [255:0]  rsp_data,
  output logic [3:0]    rsp_held,
  output logic [3:0]    rsp_first,
  output logic [3:0]    rsp_waited,
  output logic [7:0]    bank_ce,
  output logic [7:0]    bank_we,
  output logic [63:0]   bank_addr,
  output logic [511:0]  bank_wdata,
  input  logic [511:0]  bank_rdata
);

  localparam int QDEPTH = 8;

  // Current read of each partition, either its walker or a request straight from the input register
  logic [3:0]   read_valid;
  logic [10:0]  read_index [4];
  logic [8:0]   read_left [4];
  logic [3:0]   read_held;
  logic [3:0]   read_first;
  logic [3:0]   read_waited;
  logic [3:0]   granted;

  // Bank arbitration
  logic [3:0]   bank_request [8];
  logic [3:0]   bank_grant [8];
  logic [1:0]   bank_last [8];
  logic [7:0]   write_here;

  // Reads in flight, one per partition
  logic [3:0]   flight_valid;
  logic [2:0]   flight_bank [4];
  logic [3:0]   flight_held;
  logic [3:0]   flight_first;
  logic [3:0]   flight_waited;

  // PARTITIONS
  for (genvar p = 0; p < 4; p++) begin : g_part
    logic [20:0]  queue_mem [QDEPTH];
    logic [2:0]   queue_wptr;
    logic [2:0]   queue_rptr;
    logic [3:0]   queue_count;
    logic [3:0]   queue_count_next;
    logic [20:0]  queue_head;
    logic         queue_push;
    logic         queue_pop;
    logic         walk_active;
    logic [10:0]  walk_index;
    logic [8:0]   walk_left;
    logic         walk_held;
    logic         walk_first;
    logic         walk_waited;
    logic         range_done;
    logic         take_input;
    logic         ready_q;

    // Current read
    assign read_valid[p] = walk_active | req_valid[p];
    assign read_index[p] = walk_active ? walk_index : req_first[11*p +: 11];
    assign read_left[p] = walk_active ? walk_left : req_count[9*p +: 9];
    assign read_held[p] = walk_active ? walk_held : req_held[p];
    assign read_first[p] = walk_active ? walk_first : 1'b1;
    assign read_waited[p] = walk_active & walk_waited;

    // The walker is idle only with an empty queue, so an idle walker presents the input directly.
    assign range_done = granted[p] & (read_left[p] == 9'd1);
    assign take_input = req_valid[p] & walk_active & range_done & (queue_count == 4'd0);
    assign queue_push = req_valid[p] & walk_active & ~take_input;
    assign queue_pop = walk_active & range_done & (queue_count != 4'd0);
    assign queue_head = queue_mem[queue_rptr];
    assign queue_count_next = queue_count + {3'd0, queue_push} - {3'd0, queue_pop};

    // REQUEST QUEUE
    // Each entry has its own clock gate, which saves a hold multiplexer on every stored bit.
    for (genvar e = 0; e < QDEPTH; e++) begin : g_entry
      logic         entry_clk;
      logic [20:0]  value;

      plb_clock_gate u_gate (
        .clk     (clk),
        .en      (queue_push & (queue_wptr == 3'(e))),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= {req_held[p], req_count[9*p +: 9], req_first[11*p +: 11]};
      end

      assign queue_mem[e] = value;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_wptr <= '0;
        queue_rptr <= '0;
        queue_count <= '0;
        ready_q <= 1'b0;
      end else begin
        if (queue_push) begin
          queue_wptr <= queue_wptr + 3'd1;
        end
        if (queue_pop) begin
          queue_rptr <= queue_rptr + 3'd1;
        end
        queue_count <= queue_count_next;
        ready_q <= (queue_count_next == 4'd0);
      end
    end

    assign req_ready[p] = ready_q;

    // RANGE WALKER
    always_ff @(posedge clk) begin
      if (rst) begin
        walk_active <= 1'b0;
      end else if (granted[p]) begin
        walk_active <= ~range_done | queue_pop | take_input;
      end else begin
        walk_active <= read_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      if (queue_pop) begin
        walk_index <= queue_head[10:0];
        walk_left <= queue_head[19:11];
        walk_held <= queue_head[20];
        walk_first <= 1'b1;
        walk_waited <= 1'b1;
      end else if (take_input) begin
        walk_index <= req_first[11*p +: 11];
        walk_left <= req_count[9*p +: 9];
        walk_held <= req_held[p];
        walk_first <= 1'b1;
        walk_waited <= 1'b1;
      end else if (granted[p]) begin
        walk_index <= read_index[p] + 11'd1;
        walk_left <= read_left[p] - 9'd1;
        walk_held <= read_held[p];
        walk_first <= 1'b0;
        walk_waited <= 1'b0;
      end else begin
        walk_index <= read_index[p];
        walk_left <= read_left[p];
        walk_held <= read_held[p];
        walk_first <= read_first[p];
        walk_waited <= 1'b1;
      end
    end

    assign granted[p] = bank_grant[0][p] | bank_grant[1][p] | bank_grant[2][p] | bank_grant[3][p]
                      | bank_grant[4][p] | bank_grant[5][p] | bank_grant[6][p] | bank_grant[7][p];

    // The sender may still deliver up to seven requests after ready falls.
    assert property (@(posedge clk) disable iff (rst) !(queue_push & (queue_count == 4'(QDEPTH))));
  end

  // BANK ARBITERS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [7:0] read_addr;

    // Scatter writes take the bank first
    assign write_here[b] = store_wr_valid & (store_wr_index[2:0] == 3'(b));

    for (genvar p = 0; p < 4; p++) begin : g_request
      assign bank_request[b][p] = read_valid[p] & (read_index[p][2:0] == 3'(b)) & ~write_here[b];
    end

    // Round robin from the partition after the last one granted
    always_comb begin
      bank_grant[b] = '0;
      for (int k = 1; k <= 4; k++) begin
        if (bank_request[b][2'(bank_last[b] + 2'(k))] && (bank_grant[b] == 4'd0)) begin
          bank_grant[b][2'(bank_last[b] + 2'(k))] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_last[b] <= 2'd3;
      end else if (bank_grant[b] != 4'd0) begin
        bank_last[b] <= {bank_grant[b][3] | bank_grant[b][2], bank_grant[b][3] | bank_grant[b][1]};
      end
    end

    always_comb begin
      read_addr = '0;
      for (int p = 0; p < 4; p++) begin
        read_addr = read_addr | ({8{bank_grant[b][p]}} & read_index[p][10:3]);
      end
    end

    assign bank_ce[b] = write_here[b] | (bank_grant[b] != 4'd0);
    assign bank_we[b] = write_here[b];
    assign bank_addr[8*b +: 8] = write_here[b] ? store_wr_index[10:3] : read_addr;
    assign bank_wdata[64*b +: 64] = store_wr_data;
  end

  // RETURN PATH
  for (genvar p = 0; p < 4; p++) begin : g_return
    always_ff @(posedge clk) begin
      if (rst) begin
        flight_valid[p] <= 1'b0;
        rsp_valid[p] <= 1'b0;
      end else begin
        flight_valid[p] <= granted[p];
        rsp_valid[p] <= flight_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      flight_bank[p] <= read_index[p][2:0];
      flight_held[p] <= read_held[p];
      flight_first[p] <= read_first[p];
      flight_waited[p] <= read_waited[p];
      rsp_data[64*p +: 64] <= bank_rdata[64*flight_bank[p] +: 64];
      rsp_held[p] <= flight_held[p];
      rsp_first[p] <= flight_first[p];
      rsp_waited[p] <= flight_waited[p];
    end
  end

endmodule
