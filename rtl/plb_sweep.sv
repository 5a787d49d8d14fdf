// Sweep partition: window loader, scheduler, filter lanes, list encoder and their memories.
module plb_sweep #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  output logic          win_req_valid,
  input  logic          win_req_ready,
  output logic [10:0]   win_req_first,
  output logic [8:0]    win_req_count,
  output logic          win_req_held,
  input  logic          win_rsp_valid,
  input  logic [63:0]   win_rsp_data,
  input  logic          win_rsp_held,
  input  logic          win_rsp_first,
  input  logic          win_rsp_waited,
  output logic          win_row_valid,
  input  logic          win_row_ready,
  output logic [5:0]    win_row_index,
  input  logic          win_bound_valid,
  input  logic [107:0]  win_bound,

  output logic          lst_valid,
  input  logic          lst_ready,
  output logic [63:0]   lst_data,

  input  logic [1:0]    ctl_id,
  input  logic          ctl_start,
  input  logic [19:0]   ctl_radius_sq,
  output logic          ctl_done,
  output logic [31:0]   ctl_pairs,
  output logic          ctl_overflow,
  output logic [7:0]    ctl_wload_max,

  input  logic          bist_start,
  output logic          bist_done,
  output logic [2:0]    bist_fail,

  // test_mode and scan_in are left to scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [13:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [13:0]   scan_out
);

  assign scan_out = '0;

  // INPUT REGISTERS
  logic          rst;
  logic          req_ready_q;
  logic          rsp_valid_q;
  logic [63:0]   rsp_data_q;
  logic          rsp_held_q;
  logic          rsp_first_q;
  logic          rsp_waited_q;
  logic          row_ready_q;
  logic          bound_valid_q;
  logic [107:0]  bound_q;
  logic          lst_ready_q;
  logic [1:0]    id_q;
  logic          start_q;
  logic [19:0]   radius_sq_q;
  logic          bist_start_q;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      row_ready_q <= 1'b0;
      bound_valid_q <= 1'b0;
      lst_ready_q <= 1'b0;
      start_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      req_ready_q <= win_req_ready;
      rsp_valid_q <= win_rsp_valid;
      row_ready_q <= win_row_ready;
      bound_valid_q <= win_bound_valid;
      lst_ready_q <= lst_ready;
      start_q <= ctl_start;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_q <= win_rsp_data;
    rsp_held_q <= win_rsp_held;
    rsp_first_q <= win_rsp_first;
    rsp_waited_q <= win_rsp_waited;
    bound_q <= win_bound;
    id_q <= ctl_id;
    radius_sq_q <= ctl_radius_sq;
  end

  // LOADER
  logic          req_valid;
  logic [10:0]   req_first;
  logic [8:0]    req_count;
  logic          req_held;
  logic          row_valid;
  logic [5:0]    row_index;
  logic          win_wr;
  logic          win_wr_half;
  logic [7:0]    win_wr_addr;
  logic [63:0]   win_wr_data;
  logic          shadow_wr;
  logic [3:0]    shadow_slot;
  logic [63:0]   shadow_data;
  logic          plan_request;
  logic [3:0]    plan_row;
  logic          plan_bound_valid;
  logic [2:0]    plan_bound_slot;
  logic [107:0]  plan_bound;
  logic          fallback_done;
  logic          job_valid;
  logic [10:0]   job_first;
  logic [8:0]    job_count;
  logic          job_take;
  logic          held_valid;
  logic [10:0]   held_first;
  logic [3:0]    held_count;
  logic          held_done;
  logic          release_valid;
  logic          release_half;
  logic [1:0]    half_full;
  logic          wload_idle;
  logic [7:0]    wload_max;

  plb_wload u_wload (
    .clk              (clk),
    .rst              (rst),
    .pass_start       (start_q),
    .part_id          (id_q),
    .row_ready        (row_ready_q),
    .row_valid        (row_valid),
    .row_index        (row_index),
    .bound_valid      (bound_valid_q),
    .bound            (bound_q),
    .req_ready        (req_ready_q),
    .req_valid        (req_valid),
    .req_first        (req_first),
    .req_count        (req_count),
    .req_held         (req_held),
    .rsp_valid        (rsp_valid_q),
    .rsp_data         (rsp_data_q),
    .rsp_held         (rsp_held_q),
    .rsp_first        (rsp_first_q),
    .rsp_waited       (rsp_waited_q),
    .win_wr           (win_wr),
    .win_wr_half      (win_wr_half),
    .win_wr_addr      (win_wr_addr),
    .win_wr_data      (win_wr_data),
    .shadow_wr        (shadow_wr),
    .shadow_slot      (shadow_slot),
    .shadow_data      (shadow_data),
    .plan_request     (plan_request),
    .plan_row         (plan_row),
    .plan_bound_valid (plan_bound_valid),
    .plan_bound_slot  (plan_bound_slot),
    .plan_bound       (plan_bound),
    .fallback_done    (fallback_done),
    .job_valid        (job_valid),
    .job_first        (job_first),
    .job_count        (job_count),
    .job_take         (job_take),
    .held_valid       (held_valid),
    .held_first       (held_first),
    .held_count       (held_count),
    .held_done        (held_done),
    .release_valid    (release_valid),
    .release_half     (release_half),
    .half_full        (half_full),
    .idle             (wload_idle),
    .wload_max        (wload_max)
  );

  // SCHEDULER
  logic          win_rd;
  logic          win_rd_half;
  logic [7:0]    win_rd_addr;
  logic          set_load;
  logic [10:0]   set_h0;
  logic [3:0]    set_n;
  logic          strm_valid;
  logic          strm_half;
  logic [10:0]   strm_j;
  logic          strm_last;
  logic          hit_valid;
  logic [10:0]   hit_j;
  logic [11:0]   hit_mask;
  logic          hit_last;
  logic [10:0]   hit_h0;
  logic [3:0]    hit_n;
  logic          room;
  logic          lenc_idle;
  logic          overflow;
  logic          done;

  plb_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk              (clk),
    .rst              (rst),
    .pass_start       (start_q),
    .plan_request     (plan_request),
    .plan_row         (plan_row),
    .plan_bound_valid (plan_bound_valid),
    .plan_bound_slot  (plan_bound_slot),
    .plan_bound       (plan_bound),
    .fallback_done    (fallback_done),
    .job_valid        (job_valid),
    .job_first        (job_first),
    .job_count        (job_count),
    .job_take         (job_take),
    .held_valid       (held_valid),
    .held_first       (held_first),
    .held_count       (held_count),
    .held_done        (held_done),
    .half_full        (half_full),
    .release_valid    (release_valid),
    .release_half     (release_half),
    .win_rd           (win_rd),
    .win_rd_half      (win_rd_half),
    .win_rd_addr      (win_rd_addr),
    .set_load         (set_load),
    .set_h0           (set_h0),
    .set_n            (set_n),
    .strm_valid       (strm_valid),
    .strm_half        (strm_half),
    .strm_j           (strm_j),
    .strm_last        (strm_last),
    .hit_valid        (hit_valid),
    .hit_last         (hit_last),
    .room             (room),
    .lenc_idle        (lenc_idle),
    .wload_idle       (wload_idle),
    .overflow         (overflow),
    .done             (done)
  );

  // WINDOW
  // The loader writes one half while the scheduler reads the other, so the
  // two never meet on one macro.
  logic          bist_ce;
  logic          bist_we;
  logic [7:0]    bist_addr;
  logic          bist_wbit;
  logic [1:0]    win_ce;
  logic [1:0]    win_we;
  logic [7:0]    win_addr [2];
  logic [63:0]   win_rdata [2];
  logic [63:0]   strm_data;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      win_we[h] = win_wr && win_wr_half == h[0];
      win_ce[h] = win_we[h] || (win_rd && win_rd_half == h[0]);
      win_addr[h] = win_we[h] ? win_wr_addr : win_rd_addr;
    end
  end

  window_port: assert property (@(posedge clk) disable iff (rst)
                                !(win_wr && win_rd && win_wr_half == win_rd_half));

  plb_sram_256x64 u_win0 (
    .clk       (clk),
    .bist_sel  (bist_start_q),
    .ce        (win_ce[0]),
    .we        (win_we[0]),
    .addr      (win_addr[0]),
    .wdata     (win_wr_data),
    .rdata     (win_rdata[0]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit)
  );

  plb_sram_256x64 u_win1 (
    .clk       (clk),
    .bist_sel  (bist_start_q),
    .ce        (win_ce[1]),
    .we        (win_we[1]),
    .addr      (win_addr[1]),
    .wdata     (win_wr_data),
    .rdata     (win_rdata[1]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit)
  );

  assign strm_data = strm_half ? win_rdata[1] : win_rdata[0];

  // FILTER LANES
  plb_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk         (clk),
    .rst         (rst),
    .radius_sq   (radius_sq_q),
    .shadow_wr   (shadow_wr),
    .shadow_slot (shadow_slot),
    .shadow_data (shadow_data),
    .set_load    (set_load),
    .set_h0      (set_h0),
    .set_n       (set_n),
    .strm_valid  (strm_valid),
    .strm_j      (strm_j),
    .strm_data   (strm_data),
    .strm_last   (strm_last),
    .hit_valid   (hit_valid),
    .hit_j       (hit_j),
    .hit_mask    (hit_mask),
    .hit_last    (hit_last),
    .hit_h0      (hit_h0),
    .hit_n       (hit_n),
    .scan_en     (scan_en)
  );

  // LIST ENCODER AND BUFFER
  logic          list_ce;
  logic          list_we;
  logic [7:0]    list_addr;
  logic [63:0]   list_wdata;
  logic [63:0]   list_rdata;
  logic          lenc_valid;
  logic [63:0]   lenc_data;
  logic [31:0]   pairs;

  plb_lenc #(
    .LANES (LANES)
  ) u_lenc (
    .clk        (clk),
    .rst        (rst),
    .pass_start (start_q),
    .hit_valid  (hit_valid),
    .hit_j      (hit_j),
    .hit_mask   (hit_mask),
    .hit_last   (hit_last),
    .hit_h0     (hit_h0),
    .hit_n      (hit_n),
    .room       (room),
    .list_ce    (list_ce),
    .list_we    (list_we),
    .list_addr  (list_addr),
    .list_wdata (list_wdata),
    .list_rdata (list_rdata),
    .lst_ready  (lst_ready_q),
    .lst_valid  (lenc_valid),
    .lst_data   (lenc_data),
    .pairs      (pairs),
    .idle       (lenc_idle),
    .scan_en    (scan_en)
  );

  plb_sram_256x64 u_list (
    .clk       (clk),
    .bist_sel  (bist_start_q),
    .ce        (list_ce),
    .we        (list_we),
    .addr      (list_addr),
    .wdata     (list_wdata),
    .rdata     (list_rdata),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit)
  );

  // MBIST
  logic          mbist_done;
  logic [2:0]    mbist_fail;

  plb_mbist #(
    .N256 (0),
    .NRF  (0),
    .N64  (3)
  ) u_mbist (
    .clk       (clk),
    .rst       (rst),
    .start     (bist_start_q),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .rdata256  ('0),
    .rdatarf   ('0),
    .rdata64   ({list_rdata, win_rdata[1], win_rdata[0]})
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      win_req_valid <= 1'b0;
      win_row_valid <= 1'b0;
      lst_valid <= 1'b0;
      ctl_done <= 1'b0;
      ctl_overflow <= 1'b0;
      ctl_wload_max <= '0;
      ctl_pairs <= '0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      win_req_valid <= req_valid;
      win_row_valid <= row_valid;
      lst_valid <= lenc_valid;
      ctl_done <= done;
      ctl_overflow <= overflow;
      ctl_wload_max <= wload_max;
      ctl_pairs <= pairs;
      bist_done <= mbist_done;
      bist_fail <= mbist_fail;
    end
  end

  always_ff @(posedge clk) begin
    win_req_first <= req_first;
    win_req_count <= req_count;
    win_req_held <= req_held;
    win_row_index <= row_index;
    lst_data <= lenc_data;
  end

endmodule
