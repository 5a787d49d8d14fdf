// Cell-table port selection by phase, table clear and row-boundary service.
module plb_celltab (
  input  logic         clk,
  input  logic         rst,
  input  logic         phase_hist,
  input  logic         phase_prefix,
  input  logic         phase_scatter,
  input  logic         phase_rows,
  output logic         clearing,         // table clear after reset
  // histogram, one pipeline a macro
  input  logic         hist0_ren,
  input  logic [6:0]   hist0_raddr,
  input  logic         hist0_wen,
  input  logic [6:0]   hist0_waddr,
  input  logic [63:0]  hist0_wdata,
  input  logic [63:0]  hist0_wmask,
  input  logic         hist1_ren,
  input  logic [6:0]   hist1_raddr,
  input  logic         hist1_wen,
  input  logic [6:0]   hist1_waddr,
  input  logic [63:0]  hist1_wdata,
  input  logic [63:0]  hist1_wmask,
  // prefix sum, both macros at one word
  input  logic         prefix_ren,
  input  logic [6:0]   prefix_raddr,
  input  logic         prefix_wen,
  input  logic [6:0]   prefix_waddr,
  input  logic [63:0]  prefix_wdata0,
  input  logic [63:0]  prefix_wdata1,
  // scatter, one macro a particle
  input  logic [1:0]   scatter_ren,
  input  logic [6:0]   scatter_raddr,
  input  logic [1:0]   scatter_wen,
  input  logic [6:0]   scatter_waddr,
  input  logic [63:0]  scatter_wdata,
  input  logic [63:0]  scatter_wmask,
  // row boundaries, partition-edge channels
  input  logic [3:0]   row_valid,
  output logic [3:0]   row_ready,
  input  logic [23:0]  row_index,
  output logic [3:0]   bound_valid,
  output logic [431:0] bound,
  // register-file ports
  output logic [1:0]   cell_ren,
  output logic [6:0]   cell_raddr0,
  output logic [6:0]   cell_raddr1,
  input  logic [23:0]  row_rdata0,       // start fields of both halves
  input  logic [35:0]  row_rdata1,       // and the pointer of half 1
  output logic [1:0]   cell_wen,
  output logic [6:0]   cell_waddr0,
  output logic [6:0]   cell_waddr1,
  output logic [63:0]  cell_wdata0,
  output logic [63:0]  cell_wdata1,
  output logic [63:0]  cell_wmask0,
  output logic [63:0]  cell_wmask1
);

  // TABLE CLEAR
  // After every reset the table holds fields that may match either epoch.
  logic [6:0] clear_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_word <= 7'd0;
    end else if (clearing) begin
      clearing <= (clear_word != 7'd127);
      clear_word <= clear_word + 7'd1;
    end
  end

  // ROW REQUEST QUEUES
  // Every request that arrives is taken. Ready is high only while all
  // eight entries are free, since up to seven more may follow its fall.
  // Outside the sweep the queues are held empty, so no request is served in
  // a pass other than its own.
  localparam int DEPTH = 8;

  logic [5:0] queue [4][DEPTH];
  logic [2:0] queue_head [4];
  logic [2:0] queue_tail [4];
  logic [3:0] queue_used [4];
  logic [3:0] queue_pop;
  logic [3:0] queue_used_next [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      queue_used_next[p] = queue_used[p] + {3'd0, row_valid[p]} - {3'd0, queue_pop[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !phase_rows) begin
      for (int p = 0; p < 4; p++) begin
        queue_head[p] <= 3'd0;
        queue_tail[p] <= 3'd0;
        queue_used[p] <= 4'd0;
      end
      row_ready <= {4{!rst}};
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (row_valid[p]) begin
          queue_tail[p] <= queue_tail[p] + 3'd1;
        end
        if (queue_pop[p]) begin
          queue_head[p] <= queue_head[p] + 3'd1;
        end
        queue_used[p] <= queue_used_next[p];
        row_ready[p] <= (queue_used_next[p] == 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (row_valid[p]) begin
        queue[p][queue_tail[p]] <= row_index[6 * p +: 6];
      end
    end
  end

  // ROW SERVICE
  // A row takes two cycles: words 2r and then 2r + 1 of both macros.
  logic       serve_valid;
  logic       serve_half;
  logic [1:0] serve_part;
  logic [5:0] serve_row;
  logic [1:0] last_part;
  logic       serve_next;
  logic [3:0] waiting;
  logic [1:0] grant;
  logic       grant_valid;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      waiting[p] = (queue_used[p] != 4'd0);
    end
  end

  // round robin after the last served partition
  always_comb begin
    grant = 2'd0;
    grant_valid = 1'b0;
    for (int k = 4; k >= 1; k--) begin
      if (waiting[2'(last_part + 2'(k))]) begin
        grant = 2'(last_part + 2'(k));
        grant_valid = 1'b1;
      end
    end
  end

  assign serve_next = phase_rows && grant_valid && (!serve_valid || serve_half);

  always_comb begin
    queue_pop = 4'd0;
    queue_pop[grant] = serve_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      serve_valid <= 1'b0;
      serve_half <= 1'b0;
      last_part <= 2'd3;
    end else if (serve_next) begin
      serve_valid <= 1'b1;
      serve_half <= 1'b0;
      last_part <= grant;
    end else if (serve_valid && !serve_half) begin
      serve_half <= 1'b1;
    end else begin
      serve_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (serve_next) begin
      serve_part <= grant;
      serve_row <= queue[grant][queue_head[grant]];
    end
  end

  // BOUNDARY CAPTURE
  // Word 2r gives b0 to b3 and word 2r + 1 gives b4 to b8.
  logic       capture_valid;
  logic       capture_half;
  logic [1:0] capture_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      bound_valid <= 4'd0;
    end else begin
      capture_valid <= serve_valid;
      for (int p = 0; p < 4; p++) begin
        bound_valid[p] <= capture_valid && capture_half && (capture_part == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_half <= serve_half;
    capture_part <= serve_part;
    for (int p = 0; p < 4; p++) begin
      if (capture_valid && (capture_part == 2'(p))) begin
        if (capture_half) begin
          bound[108 * p + 48 +: 60] <= {row_rdata1, row_rdata0};
        end else begin
          bound[108 * p +: 48] <= {row_rdata1[23:0], row_rdata0};
        end
      end
    end
  end

  // PORT SELECTION
  always_comb begin
    cell_ren = 2'b00;
    cell_raddr0 = 7'd0;
    cell_raddr1 = 7'd0;
    cell_wen = 2'b00;
    cell_waddr0 = 7'd0;
    cell_waddr1 = 7'd0;
    cell_wdata0 = 64'd0;
    cell_wdata1 = 64'd0;
    cell_wmask0 = {64{1'b1}};
    cell_wmask1 = {64{1'b1}};
    if (clearing) begin
      cell_wen = 2'b11;
      cell_waddr0 = clear_word;
      cell_waddr1 = clear_word;
    end else if (phase_hist) begin
      cell_ren = {hist1_ren, hist0_ren};
      cell_raddr0 = hist0_raddr;
      cell_raddr1 = hist1_raddr;
      cell_wen = {hist1_wen, hist0_wen};
      cell_waddr0 = hist0_waddr;
      cell_waddr1 = hist1_waddr;
      cell_wdata0 = hist0_wdata;
      cell_wdata1 = hist1_wdata;
      cell_wmask0 = hist0_wmask;
      cell_wmask1 = hist1_wmask;
    end else if (phase_prefix) begin
      cell_ren = {2{prefix_ren}};
      cell_raddr0 = prefix_raddr;
      cell_raddr1 = prefix_raddr;
      cell_wen = {2{prefix_wen}};
      cell_waddr0 = prefix_waddr;
      cell_waddr1 = prefix_waddr;
      cell_wdata0 = prefix_wdata0;
      cell_wdata1 = prefix_wdata1;
    end else if (phase_scatter) begin
      cell_ren = scatter_ren;
      cell_raddr0 = scatter_raddr;
      cell_raddr1 = scatter_raddr;
      cell_wen = scatter_wen;
      cell_waddr0 = scatter_waddr;
      cell_waddr1 = scatter_waddr;
      cell_wdata0 = scatter_wdata;
      cell_wdata1 = scatter_wdata;
      cell_wmask0 = scatter_wmask;
      cell_wmask1 = scatter_wmask;
    end else if (phase_rows) begin
      cell_ren = {2{serve_valid}};
      cell_raddr0 = {serve_row, serve_half};
      cell_raddr1 = {serve_row, serve_half};
    end
  end

endmodule
