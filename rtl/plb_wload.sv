// Row-boundary, window-load and held-set requests of a sweep partition, and the writes of their returned words.
module plb_wload (
  input  logic         clk,
  input  logic         rst,
  input  logic         pass_start,
  input  logic [1:0]   part_id,

  // ROW BOUNDARY CHANNEL
  input  logic         row_ready,
  output logic         row_valid,
  output logic [5:0]   row_index,
  input  logic         bound_valid,
  input  logic [107:0] bound,

  // LOAD REQUEST CHANNEL
  input  logic         req_ready,
  output logic         req_valid,
  output logic [10:0]  req_first,
  output logic [8:0]   req_count,
  output logic         req_held,

  // RETURNED WORDS
  input  logic         rsp_valid,
  input  logic [63:0]  rsp_data,
  input  logic         rsp_held,
  input  logic         rsp_first,
  input  logic         rsp_waited,

  // WINDOW WRITE PORT
  output logic         win_wr,
  output logic         win_wr_half,
  output logic [7:0]   win_wr_addr,
  output logic [63:0]  win_wr_data,

  // SHADOW REGISTERS
  output logic         shadow_wr,
  output logic [3:0]   shadow_slot,
  output logic [63:0]  shadow_data,

  // PLANNER ROW BOUNDARIES
  input  logic         plan_request,
  input  logic [3:0]   plan_row,
  output logic         plan_bound_valid,
  output logic [2:0]   plan_bound_slot,
  output logic [107:0] plan_bound,

  // FALLBACK CHUNK LOADS
  input  logic         fallback_done,        // planner has sent every chunk of its fallback row
  input  logic         job_valid,
  input  logic [10:0]  job_first,
  input  logic [8:0]   job_count,
  output logic         job_take,

  // HELD-SET FETCH
  input  logic         held_valid,
  input  logic [10:0]  held_first,
  input  logic [3:0]   held_count,
  output logic         held_done,

  // WINDOW HALVES
  input  logic         release_valid,
  input  logic         release_half,
  output logic [1:0]   half_full,

  output logic         idle,                 // no request of the pass left to send or answer
  output logic [7:0]   wload_max
);

  localparam int ROWS = 16;
  localparam int CHUNK = 32;
  localparam int AHEAD_WORDS = 5;         // next chunk goes out when this few words are still due
  localparam int MAX_REQUESTS = 4;

  // ROW BOUNDARY REQUESTS
  // The loader and the planner each fetch the boundaries of a home row's
  // five rows, the loader one row ahead of the stream. A group of five
  // requests is answered in order before the next group starts, and the
  // loader's group goes first.
  logic        group_busy;
  logic        group_plan;
  logic [3:0]  group_row;
  logic [2:0]  request_slot;
  logic [2:0]  bound_slot;
  logic        plan_pending;
  logic [3:0]  plan_row_q;
  logic        load_fetch;
  logic [3:0]  load_row;
  logic [2:0]  home_y;
  logic [2:0]  home_z;
  logic [2:0]  slot_y;
  logic [2:0]  slot_z;

  assign home_y = group_row[2:0];
  assign home_z = {part_id, group_row[3]};

  always_comb begin
    case (request_slot)
      3'd0: begin
        slot_y = home_y;
        slot_z = home_z;
      end
      3'd1: begin
        slot_y = home_y + 3'd1;
        slot_z = home_z;
      end
      3'd2: begin
        slot_y = home_y - 3'd1;
        slot_z = home_z + 3'd1;
      end
      3'd3: begin
        slot_y = home_y;
        slot_z = home_z + 3'd1;
      end
      default: begin
        slot_y = home_y + 3'd1;
        slot_z = home_z + 3'd1;
      end
    endcase
  end

  assign row_valid = group_busy && request_slot < 3'd5 && row_ready;
  assign row_index = {slot_z, slot_y};

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      group_busy <= 1'b0;
      plan_pending <= 1'b0;
    end else begin
      if (plan_request) begin
        plan_pending <= 1'b1;
      end else if (!group_busy && plan_pending && !load_fetch) begin
        plan_pending <= 1'b0;
      end

      if (!group_busy && (plan_pending || load_fetch)) begin
        group_busy <= 1'b1;
      end else if (bound_valid && bound_slot == 3'd4) begin
        group_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_request) begin
      plan_row_q <= plan_row;
    end

    if (!group_busy) begin
      group_plan <= !load_fetch;
      group_row <= load_fetch ? load_row : plan_row_q;
      request_slot <= '0;
      bound_slot <= '0;
    end else begin
      if (row_valid) begin
        request_slot <= request_slot + 3'd1;
      end
      if (bound_valid) begin
        bound_slot <= bound_slot + 3'd1;
      end
    end
  end

  assign plan_bound_valid = bound_valid && group_plan;
  assign plan_bound_slot = bound_slot;
  assign plan_bound = bound;

  // LOADER ROWS
  typedef enum logic [2:0] {
    R_IDLE,
    R_FETCH,
    R_BOUNDS,
    R_DECIDE,
    R_READY,
    R_ISSUE,
    R_FALLBACK
  } row_state_t;

  row_state_t  row_state;
  logic [10:0] first [5];
  logic [8:0]  count [5];
  logic        sum_valid;
  logic [2:0]  sum_slot;
  logic [11:0] sum_count;
  logic [13:0] total;
  logic        empty;
  logic        last_row;
  logic        next_row;
  logic        start_row;
  logic        issue_done;

  assign load_fetch = row_state == R_FETCH;
  assign last_row = load_row == 4'(ROWS - 1);
  assign next_row = (row_state == R_DECIDE && empty) || (row_state == R_ISSUE && issue_done)
                    || (row_state == R_FALLBACK && fallback_done);

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      row_state <= R_IDLE;
      if (pass_start) begin
        row_state <= R_FETCH;
      end
      load_row <= '0;
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= bound_valid && !group_plan;

      case (row_state)
        R_FETCH: begin
          if (!group_busy) begin
            row_state <= R_BOUNDS;
          end
        end
        R_BOUNDS: begin
          if (sum_valid && sum_slot == 3'd4) begin
            row_state <= R_DECIDE;
          end
        end
        R_DECIDE: begin
          if (empty) begin
            row_state <= R_FETCH;
          end else if (total > 14'd256) begin
            row_state <= R_FALLBACK;
          end else begin
            row_state <= R_READY;
          end
        end
        R_READY: begin
          if (start_row) begin
            row_state <= R_ISSUE;
          end
        end
        R_ISSUE: begin
          if (issue_done) begin
            row_state <= R_FETCH;
          end
        end
        R_FALLBACK: begin
          if (fallback_done) begin
            row_state <= R_FETCH;
          end
        end
        default: begin
        end
      endcase

      if (next_row) begin
        load_row <= load_row + 4'd1;
      end

      if (next_row && last_row) begin
        row_state <= R_IDLE;
      end
    end
  end

  // row boundaries and running sum
  always_ff @(posedge clk) begin
    if (bound_valid && !group_plan) begin
      first[bound_slot] <= bound[10:0];
      sum_slot <= bound_slot;
      sum_count <= bound[107:96] - bound[11:0];
    end

    if (bound_valid && !group_plan && bound_slot == 3'd0) begin
      total <= '0;
    end else if (sum_valid) begin
      total <= total + 14'(sum_count);
    end

    if (sum_valid) begin
      count[sum_slot] <= sum_count[8:0];
    end

    if (sum_valid && sum_slot == 3'd0) begin
      empty <= sum_count == 12'd0;
    end
  end

  // HELD-SET FETCH
  logic        held_pending;
  logic [10:0] held_first_q;
  logic [3:0]  held_count_q;
  logic [3:0]  held_left;
  logic        held_issue;

  // WINDOW JOBS
  // A job fills one half from offset 0: the five rows of a neighborhood, or
  // one chunk of a fallback range.
  typedef enum logic [1:0] {
    L_IDLE,
    L_ISSUE,
    L_WAIT
  } load_state_t;

  load_state_t load_state;
  logic        load_half;
  logic        load_row_job;
  logic [2:0]  load_slot;
  logic [10:0] load_first;
  logic [8:0]  load_left;
  logic [8:0]  write_left;
  logic [7:0]  write_addr;
  logic [5:0]  words_due;
  logic [2:0]  requests_due;
  logic        window_issue;
  logic [8:0]  chunk;
  logic        req_room;

  assign start_row = row_state == R_READY && load_state == L_IDLE && !half_full[load_half];
  assign job_take = row_state == R_FALLBACK && load_state == L_IDLE && job_valid && !half_full[load_half];

  assign req_room = req_ready && requests_due < 3'(MAX_REQUESTS);
  assign held_issue = held_pending && req_room;
  assign chunk = load_left > 9'(CHUNK) ? 9'(CHUNK) : load_left;
  assign window_issue = load_state == L_ISSUE && load_left != 9'd0 && !held_pending && req_room
                        && words_due <= 6'(AHEAD_WORDS);
  assign issue_done = load_state == L_ISSUE && (load_left == 9'd0 || (window_issue && load_left == chunk))
                      && (!load_row_job || load_slot == 3'd4);

  assign req_valid = held_issue || window_issue;
  assign req_first = held_issue ? held_first_q : load_first;
  assign req_count = held_issue ? 9'(held_count_q) : chunk;
  assign req_held = held_issue;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      load_state <= L_IDLE;
      load_half <= 1'b0;
      half_full <= 2'b00;
    end else begin
      case (load_state)
        L_IDLE: begin
          if (start_row || job_take) begin
            load_state <= L_ISSUE;
          end
        end
        L_ISSUE: begin
          if (issue_done) begin
            load_state <= L_WAIT;
          end
        end
        default: begin
          if (write_left == 9'd0) begin
            load_state <= L_IDLE;
            half_full[load_half] <= 1'b1;
            load_half <= !load_half;
          end
        end
      endcase

      if (release_valid) begin
        half_full[release_half] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_row) begin
      load_row_job <= 1'b1;
      load_slot <= '0;
      load_first <= first[0];
      load_left <= count[0];
    end else if (job_take) begin
      load_row_job <= 1'b0;
      load_first <= job_first;
      load_left <= job_count;
    end else if (load_state == L_ISSUE && load_left == 9'd0 && load_row_job && load_slot != 3'd4) begin
      load_slot <= load_slot + 3'd1;
      load_first <= first[load_slot + 3'd1];
      load_left <= count[load_slot + 3'd1];
    end else if (window_issue) begin
      load_first <= load_first + 11'(chunk);
      load_left <= load_left - chunk;
    end
  end

  // WORD COUNTS
  logic window_word;
  logic held_word;

  assign window_word = rsp_valid && !rsp_held;
  assign held_word = rsp_valid && rsp_held;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      words_due <= '0;
      requests_due <= '0;
      held_pending <= 1'b0;
      held_left <= '0;
    end else begin
      words_due <= words_due + (window_issue ? 6'(chunk) : 6'd0) - (window_word ? 6'd1 : 6'd0);
      requests_due <= requests_due + (req_valid ? 3'd1 : 3'd0) - (rsp_valid && rsp_first ? 3'd1 : 3'd0);

      if (held_valid) begin
        held_pending <= 1'b1;
      end else if (held_issue) begin
        held_pending <= 1'b0;
      end

      if (held_issue) begin
        held_left <= held_count_q;
      end else if (held_word) begin
        held_left <= held_left - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      held_first_q <= held_first;
      held_count_q <= held_count;
    end

    if (held_issue) begin
      shadow_slot <= '0;
    end else if (held_word) begin
      shadow_slot <= shadow_slot + 4'd1;
    end

    if (start_row) begin
      write_left <= 9'(total);
      write_addr <= '0;
    end else if (job_take) begin
      write_left <= job_count;
      write_addr <= '0;
    end else if (window_word) begin
      write_left <= write_left - 9'd1;
      write_addr <= write_addr + 8'd1;
    end
  end

  assign held_done = held_word && held_left == 4'd1;

  // IDLE
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      idle <= 1'b0;
    end else begin
      idle <= row_state == R_IDLE && !group_busy && !plan_pending && load_state == L_IDLE
              && !held_pending && requests_due == 3'd0 && words_due == 6'd0 && held_left == 4'd0;
    end
  end

  assign shadow_wr = held_word;
  assign shadow_data = rsp_data;

  assign win_wr = window_word;
  assign win_wr_half = load_half;
  assign win_wr_addr = write_addr;
  assign win_wr_data = rsp_data;

  // ROUND-TRIP MONITOR
  // Edges are counted from the request register load to the window write of
  // a request's first word, for words the top did not mark as waited.
  logic [7:0] now;
  logic [7:0] issue_time [MAX_REQUESTS];
  logic [1:0] time_write;
  logic [1:0] time_read;
  logic [7:0] trip;
  logic       trip_valid;

  assign trip = now - issue_time[time_read];
  assign trip_valid = rsp_valid && rsp_first && !rsp_held && !rsp_waited;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      time_write <= '0;
      time_read <= '0;
      wload_max <= '0;
    end else begin
      now <= now + 8'd1;

      if (req_valid) begin
        issue_time[time_write] <= now;
        time_write <= time_write + 2'd1;
      end

      if (rsp_valid && rsp_first) begin
        time_read <= time_read + 2'd1;
      end

      if (pass_start) begin
        wload_max <= '0;
      end else if (trip_valid && trip > wload_max) begin
        wload_max <= trip;
      end
    end
  end

  trip_bound: assert property (@(posedge clk) disable iff (rst) !trip_valid || trip <= 8'd8);

endmodule
