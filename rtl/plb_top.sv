// Pair-list builder top: sort, sorted store, merger, registers, BIST and the four sweep partitions.
module plb_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          pos_valid,
  output logic          pos_ready,
  input  logic [127:0]  pos_data,
  output logic          list_valid,
  input  logic          list_ready,
  output logic [127:0]  list_data,
  input  logic          cfg_req,
  input  logic          cfg_we,
  input  logic [15:0]   cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,
  input  logic          test_mode,
  input  logic          scan_en,
  // The top's own chains (27:0) are left to scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [83:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [83:0]   scan_out,
  input  logic          mbist_en,
  output logic          mbist_done,
  output logic          mbist_fail
);

  // RESETS
  logic rst;
  logic cfg_rst;

  plb_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  plb_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst)
  );

  // The register port's cfg_clk side gets its own copy of the clk reset,
  // because an acknowledge in flight when rst_n falls belongs to an access
  // that the reset has undone.
  logic rst_at_cfg;

  plb_reset_sync u_rst_at_cfg_sync (
    .clk       (cfg_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst_at_cfg)
  );

  // PARTITION RESET AND BIST START
  // One register per partition, placed at the partition edge
  logic [3:0] part_rst_n;
  logic [3:0] part_bist_start;

  always_ff @(posedge clk) begin
    part_rst_n <= {4{~rst}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_bist_start <= '0;
    end else begin
      part_bist_start <= {4{mbist_en}};
    end
  end

  // PARTITION PORTS, PARTITION SIDE
  logic [3:0]   sweep_req_valid;
  logic [55:0]  sweep_scan_out;
  logic [43:0]  sweep_req_first;
  logic [35:0]  sweep_req_count;
  logic [3:0]   sweep_req_held;
  logic [3:0]   sweep_row_valid;
  logic [23:0]  sweep_row_index;
  logic [3:0]   sweep_lst_valid;
  logic [255:0] sweep_lst_data;
  logic [3:0]   sweep_done;
  logic [127:0] sweep_pairs;
  logic [3:0]   sweep_overflow;
  logic [31:0]  sweep_wload_max;
  logic [3:0]   sweep_bist_done;
  logic [11:0]  sweep_bist_fail;

  // PARTITION-FACING REGISTERS
  logic [3:0]   req_valid;
  logic [43:0]  req_first;
  logic [35:0]  req_count;
  logic [3:0]   req_held;
  logic [3:0]   row_valid;
  logic [23:0]  row_index;
  logic [3:0]   lst_valid;
  logic [255:0] lst_data;
  logic [3:0]   part_done;
  logic [127:0] part_pairs;
  logic [3:0]   part_overflow;
  logic [31:0]  part_wload_max;
  logic [3:0]   part_bist_done;
  logic [11:0]  part_bist_fail;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= '0;
      row_valid <= '0;
      lst_valid <= '0;
      part_done <= '0;
      part_bist_done <= '0;
      part_bist_fail <= '0;
    end else begin
      req_valid <= sweep_req_valid;
      row_valid <= sweep_row_valid;
      lst_valid <= sweep_lst_valid;
      part_done <= sweep_done;
      part_bist_done <= sweep_bist_done;
      part_bist_fail <= sweep_bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    req_first <= sweep_req_first;
    req_count <= sweep_req_count;
    req_held <= sweep_req_held;
    row_index <= sweep_row_index;
    lst_data <= sweep_lst_data;
    part_pairs <= sweep_pairs;
    part_overflow <= sweep_overflow;
    part_wload_max <= sweep_wload_max;
  end

  // BIST CONTROL
  logic          bist_ce;
  logic          bist_we;
  logic [7:0]    bist_addr;
  logic          bist_wbit;
  logic          top_bist_done;
  logic [11:0]   top_bist_fail;
  logic [23:0]   fail_map;

  // SORTED STORE AND STAGING, CELL TABLE
  logic [1:0]    stage_ce;
  logic          stage_we;
  logic [7:0]    stage_addr;
  logic [255:0]  stage_wdata;
  logic [255:0]  stage_rdata0;
  logic [255:0]  stage_rdata1;
  logic [1:0]    cell_ren;
  logic [6:0]    cell_raddr0;
  logic [6:0]    cell_raddr1;
  logic [63:0]   cell_rdata0;
  logic [63:0]   cell_rdata1;
  logic [1:0]    cell_wen;
  logic [6:0]    cell_waddr0;
  logic [6:0]    cell_waddr1;
  logic [63:0]   cell_wdata0;
  logic [63:0]   cell_wdata1;
  logic [63:0]   cell_wmask0;
  logic [63:0]   cell_wmask1;
  logic [7:0]    bank_ce;
  logic [7:0]    bank_we;
  logic [63:0]   bank_addr;
  logic [511:0]  bank_wdata;
  logic [511:0]  bank_rdata;

  // UNIT CONNECTIONS
  logic          sort_pos_ready;
  logic          store_wr_valid;
  logic [10:0]   store_wr_index;
  logic [63:0]   store_wr_data;
  logic          sm_valid;
  logic          sm_ready;
  logic [127:0]  sm_data;
  logic [3:0]    row_ready;
  logic [3:0]    bound_valid;
  logic [431:0]  bound;
  logic [3:0]    part_start;
  logic [79:0]   part_radius_sq;
  logic          eop_req;
  logic [11:0]   eop_particles;
  logic [7:0]    eop_pass;
  logic          eop_taken;
  logic [31:0]   eop_pairs;
  logic          status_init;
  logic          status_busy;
  logic          pass_end;
  logic [31:0]   pass_cycles;
  logic [9:0]    pass_beats;
  logic [19:0]   radius_sq;
  logic [3:0]    req_ready;
  logic [3:0]    rsp_valid;
  logic [255:0]  rsp_data;
  logic [3:0]    rsp_held;
  logic [3:0]    rsp_first;
  logic [3:0]    rsp_waited;
  logic [3:0]    lst_ready;
  logic          merge_list_valid;
  logic          regs_cfg_ack;

  // SORT AND PASS CONTROL
  plb_sort u_sort (
    .clk             (clk),
    .rst             (rst),
    .mbist_mode      (mbist_en),
    .pos_valid       (pos_valid),
    .pos_ready       (sort_pos_ready),
    .pos_data        (pos_data),
    .cfg_pass_beats  (pass_beats),
    .cfg_radius_sq   (radius_sq),
    .stage_ce        (stage_ce),
    .stage_we        (stage_we),
    .stage_addr      (stage_addr),
    .stage_wdata     (stage_wdata),
    .stage_rdata0    (stage_rdata0),
    .stage_rdata1    (stage_rdata1),
    .cell_ren        (cell_ren),
    .cell_raddr0     (cell_raddr0),
    .cell_raddr1     (cell_raddr1),
    .cell_rdata0     (cell_rdata0),
    .cell_rdata1     (cell_rdata1),
    .cell_wen        (cell_wen),
    .cell_waddr0     (cell_waddr0),
    .cell_waddr1     (cell_waddr1),
    .cell_wdata0     (cell_wdata0),
    .cell_wdata1     (cell_wdata1),
    .cell_wmask0     (cell_wmask0),
    .cell_wmask1     (cell_wmask1),
    .store_wr_valid  (store_wr_valid),
    .store_wr_index  (store_wr_index),
    .store_wr_data   (store_wr_data),
    .sm_valid        (sm_valid),
    .sm_ready        (sm_ready),
    .sm_data         (sm_data),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_index       (row_index),
    .bound_valid     (bound_valid),
    .bound           (bound),
    .part_start      (part_start),
    .part_radius_sq  (part_radius_sq),
    .part_done       (part_done),
    .eop_req         (eop_req),
    .eop_particles   (eop_particles),
    .eop_pass        (eop_pass),
    .eop_taken       (eop_taken),
    .status_init     (status_init),
    .status_busy     (status_busy),
    .pass_end        (pass_end),
    .pass_cycles     (pass_cycles)
  );

  // Low in shift mode too, since the pass logic's ready flop shifts scan data
  assign pos_ready = sort_pos_ready & rst_n & ~test_mode;

  // STAGING BUFFER
  plb_sram_256x256 u_stage0 (
    .clk       (clk),
    .bist_sel  (mbist_en),
    .ce        (stage_ce[0]),
    .we        (stage_we),
    .addr      (stage_addr),
    .wdata     (stage_wdata),
    .rdata     (stage_rdata0),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit)
  );

  plb_sram_256x256 u_stage1 (
    .clk       (clk),
    .bist_sel  (mbist_en),
    .ce        (stage_ce[1]),
    .we        (stage_we),
    .addr      (stage_addr),
    .wdata     (stage_wdata),
    .rdata     (stage_rdata1),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit)
  );

  // CELL TABLE
  plb_rf_128x64 u_cell0 (
    .clk       (clk),
    .bist_sel  (mbist_en),
    .ren       (cell_ren[0]),
    .raddr     (cell_raddr0),
    .rdata     (cell_rdata0),
    .wen       (cell_wen[0]),
    .waddr     (cell_waddr0),
    .wdata     (cell_wdata0),
    .wmask     (cell_wmask0),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit)
  );

  plb_rf_128x64 u_cell1 (
    .clk       (clk),
    .bist_sel  (mbist_en),
    .ren       (cell_ren[1]),
    .raddr     (cell_raddr1),
    .rdata     (cell_rdata1),
    .wen       (cell_wen[1]),
    .waddr     (cell_waddr1),
    .wdata     (cell_wdata1),
    .wmask     (cell_wmask1),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit)
  );

  // SORTED STORE
  plb_store u_store (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .store_wr_valid (store_wr_valid),
    .store_wr_index (store_wr_index),
    .store_wr_data  (store_wr_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_first      (req_first),
    .req_count      (req_count),
    .req_held       (req_held),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_held       (rsp_held),
    .rsp_first      (rsp_first),
    .rsp_waited     (rsp_waited),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (bank_rdata)
  );

  plb_sram_256x64 u_bank0 (
    .clk       (clk),
    .bist_sel  (mbist_en),
    .ce        (bank_ce[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[7:0]),
    .wdata     (bank_wdata[63:0]),
    .rdata     (bank_rdata[63:0]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit)
  );

  plb_sram_256x64 u_bank1 (
    .clk       (clk),
    .bist_sel  (mbist_en),
    .ce        (bank_ce[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[15:8]),
    .wdata     (bank_wdata[127:64]),
    .rdata     (bank_rdata[127:64]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit)
  );

  plb_sram_256x64 u_bank2 (
    .clk       (clk),
    .bist_sel  (mbist_en),
    .ce        (bank_ce[2]),
    .we        (bank_we[2]),
    .addr      (bank_addr[23:16]),
    .wdata     (bank_wdata[191:128]),
    .rdata     (bank_rdata[191:128]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit)
  );

  plb_sram_256x64 u_bank3 (
    .clk       (clk),
    .bist_sel  (mbist_en),
    .ce        (bank_ce[3]),
    .we        (bank_we[3]),
    .addr      (bank_addr[31:24]),
    .wdata     (bank_wdata[255:192]),
    .rdata     (bank_rdata[255:192]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit)
  );

  plb_sram_256x64 u_bank4 (
    .clk       (clk),
    .bist_sel  (mbist_en),
    .ce        (bank_ce[4]),
    .we        (bank_we[4]),
    .addr      (bank_addr[39:32]),
    .wdata     (bank_wdata[319:256]),
    .rdata     (bank_rdata[319:256]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit)
  );

  plb_sram_256x64 u_bank5 (
    .clk       (clk),
    .bist_sel  (mbist_en),
    .ce        (bank_ce[5]),
    .we        (bank_we[5]),
    .addr      (bank_addr[47:40]),
    .wdata     (bank_wdata[383:320]),
    .rdata     (bank_rdata[383:320]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit)
  );

  plb_sram_256x64 u_bank6 (
    .clk       (clk),
    .bist_sel  (mbist_en),
    .ce        (bank_ce[6]),
    .we        (bank_we[6]),
    .addr      (bank_addr[55:48]),
    .wdata     (bank_wdata[447:384]),
    .rdata     (bank_rdata[447:384]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit)
  );

  plb_sram_256x64 u_bank7 (
    .clk       (clk),
    .bist_sel  (mbist_en),
    .ce        (bank_ce[7]),
    .we        (bank_we[7]),
    .addr      (bank_addr[63:56]),
    .wdata     (bank_wdata[511:448]),
    .rdata     (bank_rdata[511:448]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit)
  );

  // LIST MERGER
  plb_merge u_merge (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .sm_valid      (sm_valid),
    .sm_ready      (sm_ready),
    .sm_data       (sm_data),
    .lst_valid     (lst_valid),
    .lst_ready     (lst_ready),
    .lst_data      (lst_data),
    .eop_req       (eop_req),
    .eop_particles (eop_particles),
    .eop_pass      (eop_pass),
    .part_pairs    (part_pairs),
    .part_overflow (part_overflow),
    .eop_taken     (eop_taken),
    .eop_pairs     (eop_pairs),
    .list_valid    (merge_list_valid),
    .list_ready    (list_ready),
    .list_data     (list_data)
  );

  assign list_valid = merge_list_valid & rst_n;

  // REGISTERS
  plb_regs u_regs (
    .clk               (clk),
    .rst               (rst),
    .cfg_clk           (cfg_clk),
    .cfg_rst           (cfg_rst),
    .rst_at_cfg        (rst_at_cfg),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (regs_cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .pass_beats        (pass_beats),
    .radius_sq         (radius_sq),
    .status_init       (status_init),
    .status_busy       (status_busy),
    .status_mbist_done (mbist_done),
    .status_mbist_fail (mbist_fail),
    .pass_end          (pass_end),
    .pass_overflow     (part_overflow),
    .pass_cycles       (pass_cycles),
    .pass_pairs        (eop_pairs),
    .pass_wload        (part_wload_max),
    .mbist_fail_map    (fail_map)
  );

  assign cfg_ack = regs_cfg_ack & cfg_rst_n;

  // MEMORY BIST
  plb_mbist #(
    .N256 (2),
    .NRF  (2),
    .N64  (8)
  ) u_mbist (
    .clk       (clk),
    .rst       (rst),
    .start     (mbist_en),
    .done      (top_bist_done),
    .fail      (top_bist_fail),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .rdata256  ({stage_rdata1, stage_rdata0}),
    .rdatarf   ({cell_rdata1, cell_rdata0}),
    .rdata64   (bank_rdata)
  );

  assign fail_map = {part_bist_fail, top_bist_fail};

  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= top_bist_done & (&part_bist_done);
      mbist_fail <= |fail_map;
    end
  end

  // SWEEP PARTITIONS
  // West column u_sweep0 and u_sweep1, east column u_sweep2 and u_sweep3
  plb_sweep u_sweep0 (
    .clk             (clk),
    .rst_n           (part_rst_n[0]),
    .win_req_valid   (sweep_req_valid[0]),
    .win_req_ready   (req_ready[0]),
    .win_req_first   (sweep_req_first[10:0]),
    .win_req_count   (sweep_req_count[8:0]),
    .win_req_held    (sweep_req_held[0]),
    .win_rsp_valid   (rsp_valid[0]),
    .win_rsp_data    (rsp_data[63:0]),
    .win_rsp_held    (rsp_held[0]),
    .win_rsp_first   (rsp_first[0]),
    .win_rsp_waited  (rsp_waited[0]),
    .win_row_valid   (sweep_row_valid[0]),
    .win_row_ready   (row_ready[0]),
    .win_row_index   (sweep_row_index[5:0]),
    .win_bound_valid (bound_valid[0]),
    .win_bound       (bound[107:0]),
    .lst_valid       (sweep_lst_valid[0]),
    .lst_ready       (lst_ready[0]),
    .lst_data        (sweep_lst_data[63:0]),
    .ctl_id          (2'd0),
    .ctl_start       (part_start[0]),
    .ctl_radius_sq   (part_radius_sq[19:0]),
    .ctl_done        (sweep_done[0]),
    .ctl_pairs       (sweep_pairs[31:0]),
    .ctl_overflow    (sweep_overflow[0]),
    .ctl_wload_max   (sweep_wload_max[7:0]),
    .bist_start      (part_bist_start[0]),
    .bist_done       (sweep_bist_done[0]),
    .bist_fail       (sweep_bist_fail[2:0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[41:28]),
    .scan_out        (sweep_scan_out[13:0])
  );

  plb_sweep u_sweep1 (
    .clk             (clk),
    .rst_n           (part_rst_n[1]),
    .win_req_valid   (sweep_req_valid[1]),
    .win_req_ready   (req_ready[1]),
    .win_req_first   (sweep_req_first[21:11]),
    .win_req_count   (sweep_req_count[17:9]),
    .win_req_held    (sweep_req_held[1]),
    .win_rsp_valid   (rsp_valid[1]),
    .win_rsp_data    (rsp_data[127:64]),
    .win_rsp_held    (rsp_held[1]),
    .win_rsp_first   (rsp_first[1]),
    .win_rsp_waited  (rsp_waited[1]),
    .win_row_valid   (sweep_row_valid[1]),
    .win_row_ready   (row_ready[1]),
    .win_row_index   (sweep_row_index[11:6]),
    .win_bound_valid (bound_valid[1]),
    .win_bound       (bound[215:108]),
    .lst_valid       (sweep_lst_valid[1]),
    .lst_ready       (lst_ready[1]),
    .lst_data        (sweep_lst_data[127:64]),
    .ctl_id          (2'd1),
    .ctl_start       (part_start[1]),
    .ctl_radius_sq   (part_radius_sq[39:20]),
    .ctl_done        (sweep_done[1]),
    .ctl_pairs       (sweep_pairs[63:32]),
    .ctl_overflow    (sweep_overflow[1]),
    .ctl_wload_max   (sweep_wload_max[15:8]),
    .bist_start      (part_bist_start[1]),
    .bist_done       (sweep_bist_done[1]),
    .bist_fail       (sweep_bist_fail[5:3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[55:42]),
    .scan_out        (sweep_scan_out[27:14])
  );

  plb_sweep u_sweep2 (
    .clk             (clk),
    .rst_n           (part_rst_n[2]),
    .win_req_valid   (sweep_req_valid[2]),
    .win_req_ready   (req_ready[2]),
    .win_req_first   (sweep_req_first[32:22]),
    .win_req_count   (sweep_req_count[26:18]),
    .win_req_held    (sweep_req_held[2]),
    .win_rsp_valid   (rsp_valid[2]),
    .win_rsp_data    (rsp_data[191:128]),
    .win_rsp_held    (rsp_held[2]),
    .win_rsp_first   (rsp_first[2]),
    .win_rsp_waited  (rsp_waited[2]),
    .win_row_valid   (sweep_row_valid[2]),
    .win_row_ready   (row_ready[2]),
    .win_row_index   (sweep_row_index[17:12]),
    .win_bound_valid (bound_valid[2]),
    .win_bound       (bound[323:216]),
    .lst_valid       (sweep_lst_valid[2]),
    .lst_ready       (lst_ready[2]),
    .lst_data        (sweep_lst_data[191:128]),
    .ctl_id          (2'd2),
    .ctl_start       (part_start[2]),
    .ctl_radius_sq   (part_radius_sq[59:40]),
    .ctl_done        (sweep_done[2]),
    .ctl_pairs       (sweep_pairs[95:64]),
    .ctl_overflow    (sweep_overflow[2]),
    .ctl_wload_max   (sweep_wload_max[23:16]),
    .bist_start      (part_bist_start[2]),
    .bist_done       (sweep_bist_done[2]),
    .bist_fail       (sweep_bist_fail[8:6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[69:56]),
    .scan_out        (sweep_scan_out[41:28])
  );

  plb_sweep u_sweep3 (
    .clk             (clk),
    .rst_n           (part_rst_n[3]),
    .win_req_valid   (sweep_req_valid[3]),
    .win_req_ready   (req_ready[3]),
    .win_req_first   (sweep_req_first[43:33]),
    .win_req_count   (sweep_req_count[35:27]),
    .win_req_held    (sweep_req_held[3]),
    .win_rsp_valid   (rsp_valid[3]),
    .win_rsp_data    (rsp_data[255:192]),
    .win_rsp_held    (rsp_held[3]),
    .win_rsp_first   (rsp_first[3]),
    .win_rsp_waited  (rsp_waited[3]),
    .win_row_valid   (sweep_row_valid[3]),
    .win_row_ready   (row_ready[3]),
    .win_row_index   (sweep_row_index[23:18]),
    .win_bound_valid (bound_valid[3]),
    .win_bound       (bound[431:324]),
    .lst_valid       (sweep_lst_valid[3]),
    .lst_ready       (lst_ready[3]),
    .lst_data        (sweep_lst_data[255:192]),
    .ctl_id          (2'd3),
    .ctl_start       (part_start[3]),
    .ctl_radius_sq   (part_radius_sq[79:60]),
    .ctl_done        (sweep_done[3]),
    .ctl_pairs       (sweep_pairs[127:96]),
    .ctl_overflow    (sweep_overflow[3]),
    .ctl_wload_max   (sweep_wload_max[31:24]),
    .bist_start      (part_bist_start[3]),
    .bist_done       (sweep_bist_done[3]),
    .bist_fail       (sweep_bist_fail[11:9]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[83:70]),
    .scan_out        (sweep_scan_out[55:42])
  );

  // SCAN
  // SCAN OUTPUTS
  // Every scan output is held low outside test mode, so that no functional
  // path reaches a scan_out pin. Scan insertion gates the top's own chains
  // the same way.
  assign scan_out[27:0] = '0;
  assign scan_out[83:28] = sweep_scan_out & {56{test_mode}};

endmodule
