// Pass sequencer: input, histogram, prefix sum, scatter, sweep and end of pass.
module plb_pass (
  input  logic        clk,
  input  logic        rst,
  input  logic        mbist_mode,
  input  logic        clearing,
  // position port
  input  logic        pos_valid,
  output logic        pos_ready,
  output logic        take,
  output logic        take_first,
  output logic        take_last,
  input  logic [9:0]  cfg_pass_beats,
  input  logic [19:0] cfg_radius_sq,
  // pass values
  output logic        epoch,
  output logic [11:0] particles,
  // phases
  output logic        phase_hist,
  output logic        phase_prefix,
  output logic        phase_scatter,
  output logic        phase_rows,
  output logic        prefix_start,
  input  logic        prefix_done,
  output logic        scatter_start,
  input  logic        scatter_done,
  // partitions: one copy of the start and the radius for each, so that
  // each copy can stand at its own partition's edge
  output logic [3:0]  part_start,
  output logic [79:0] part_radius_sq,
  input  logic [3:0]  part_done,
  // merger
  output logic        eop_req,
  output logic [7:0]  eop_pass,
  input  logic        eop_taken,
  // status
  output logic        status_init,
  output logic        status_busy,
  output logic        pass_end,
  output logic [31:0] pass_cycles
);

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    INPUT,
    DRAIN,
    PREFIX,
    SCATTER,
    SETTLE,
    SWEEP,
    FINISH
  } state_t;

  state_t state;
  state_t state_next;

  // The prefix reads word 0 one edge after the last histogram write. The
  // settle time covers the sorted-store write path before the partitions
  // read the store.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic [2:0] wait_count;
  logic [9:0] beat_count;
  logic [9:0] last_beat;
  logic [3:0] part_fallen;
  logic       sweep_finished;

  assign take = pos_valid && pos_ready;
  assign take_first = take && (state == IDLE);
  assign take_last = take && ((state == IDLE) ? (cfg_pass_beats == 10'd0) : (beat_count == last_beat));
  assign sweep_finished = &(part_fallen & part_done);

  // NEXT STATE
  always_comb begin
    state_next = state;
    case (state)
      INIT: begin
        if (!clearing) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (take_last) begin
          state_next = DRAIN;
        end else if (take_first) begin
          state_next = INPUT;
        end
      end
      INPUT: begin
        if (take_last) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (wait_count == 3'd0) begin
          state_next = PREFIX;
        end
      end
      PREFIX: begin
        if (prefix_done) begin
          state_next = SCATTER;
        end
      end
      SCATTER: begin
        if (scatter_done) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (wait_count == 3'd0) begin
          state_next = SWEEP;
        end
      end
      SWEEP: begin
        if (sweep_finished) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (eop_taken) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = INIT;
      end
    endcase
  end

  assign prefix_start = (state == DRAIN) && (wait_count == 3'd0);
  assign scatter_start = (state == PREFIX) && prefix_done;

  // STATE AND PORT READY
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INIT;
      pos_ready <= 1'b0;
    end else begin
      state <= state_next;
      pos_ready <= ((state_next == IDLE) && !mbist_mode) || (state_next == INPUT);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 3'd0;
      beat_count <= 10'd0;
    end else begin
      if (take_first) begin
        beat_count <= 10'd1;
      end else if (take) begin
        beat_count <= beat_count + 10'd1;
      end
      if (take_last) begin
        wait_count <= DRAIN_CYCLES - 3'd1;
      end else if (scatter_done && (state == SCATTER)) begin
        wait_count <= SETTLE_CYCLES - 3'd1;
      end else if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end
    end
  end

  // PASS VALUES
  // The epoch toggles with every pass, the first pass after reset using 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= 1'b0;
      eop_pass <= 8'd0;
    end else begin
      if (take_first) begin
        epoch <= !epoch;
      end
      if (pass_end) begin
        eop_pass <= eop_pass + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      last_beat <= cfg_pass_beats;
      particles <= {{1'b0, cfg_pass_beats} + 11'd1, 1'b0};
      part_radius_sq <= {4{cfg_radius_sq}};
    end
  end

  // PHASES
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_hist <= 1'b0;
      phase_prefix <= 1'b0;
      phase_scatter <= 1'b0;
      phase_rows <= 1'b0;
    end else begin
      phase_hist <= (state_next == INPUT) || (state_next == DRAIN);
      phase_prefix <= (state_next == PREFIX);
      phase_scatter <= (state_next == SCATTER) || (state_next == SETTLE);
      phase_rows <= (state_next == SWEEP) || (state_next == FINISH);
    end
  end

  // SWEEP START AND DONE
  // A done held from the last pass must fall before its rise is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      part_start <= 4'd0;
      part_fallen <= 4'd0;
    end else begin
      // The condition of SETTLE's step to SWEEP, written apart from the
      // state decoder so that the four copies' inputs share no logic with
      // the list port's paths through it.
      part_start <= {4{(state == SETTLE) && (wait_count == 3'd0)}};
      if (state != SWEEP) begin
        part_fallen <= 4'd0;
      end else begin
        part_fallen <= part_fallen | ~part_done;
      end
    end
  end

  // END OF PASS
  // pass_end is not registered, so that the registers load the pass's
  // results on the edge that takes the end-of-pass beat, with BUSY's fall.
  always_ff @(posedge clk) begin
    if (rst) begin
      eop_req <= 1'b0;
    end else begin
      eop_req <= (state_next == FINISH);
    end
  end

  assign pass_end = (state == FINISH) && eop_taken;

  // PASS CYCLES
  // Counts from the edge that took the first beat, so that at pass_end it
  // holds the pass's cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_cycles <= 32'd0;
    end else begin
      if (take_first) begin
        pass_cycles <= 32'd1;
      end else if (status_busy) begin
        pass_cycles <= pass_cycles + 32'd1;
      end
    end
  end

  // STATUS
  assign status_init = (state == INIT);
  assign status_busy = (state != INIT) && (state != IDLE);

endmodule
