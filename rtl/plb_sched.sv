// Held-set formation and stream scheduling of a sweep partition.
module plb_sched #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         pass_start,

  // ROW BOUNDARIES
  output logic         plan_request,
  output logic [3:0]   plan_row,
  input  logic         plan_bound_valid,
  input  logic [2:0]   plan_bound_slot,
  input  logic [107:0] plan_bound,

  // FALLBACK CHUNK LOADS
  output logic         fallback_done,
  output logic         job_valid,
  output logic [10:0]  job_first,
  output logic [8:0]   job_count,
  input  logic         job_take,

  // HELD-SET FETCH
  output logic         held_valid,
  output logic [10:0]  held_first,
  output logic [3:0]   held_count,
  input  logic         held_done,

  // WINDOW HALVES
  input  logic [1:0]   half_full,
  output logic         release_valid,
  output logic         release_half,

  // WINDOW READ PORT
  output logic         win_rd,
  output logic         win_rd_half,
  output logic [7:0]   win_rd_addr,

  // LANES
  output logic         set_load,
  output logic [10:0]  set_h0,
  output logic [3:0]   set_n,
  output logic         strm_valid,
  output logic         strm_half,             // half of the word on the read data
  output logic [10:0]  strm_j,
  output logic         strm_last,
  input  logic         hit_valid,
  input  logic         hit_last,

  // ENCODER
  input  logic         room,
  input  logic         lenc_idle,
  input  logic         wload_idle,

  output logic         overflow,
  output logic         done
);

  localparam int ROWS = 16;
  localparam int DEPTH = 8;
  localparam int CHUNK = 256;

  // NEIGHBORHOOD IN USE
  logic [11:0] bound [5][9];
  logic [7:0]  delta [5];                 // window offset of a slot's first particle, minus b0
  logic        sum_valid;
  logic [2:0]  sum_slot;
  logic [11:0] sum_count;
  logic [13:0] total;
  logic        empty;
  logic        fallback;
  logic        last_row;
  logic [2:0]  read_slot;
  logic [3:0]  read_cell;
  logic [11:0] bound_read;

  // PLANNER
  typedef enum logic [4:0] {
    P_IDLE,
    P_REQUEST,
    P_BOUNDS,
    P_DECIDE,
    F_FIRST,
    F_REST,
    F_CUT,
    F_NEXT,
    F_COUNT,
    F_GROW,
    P_SET,
    G_INDEX,
    G_LOW,
    G_HIGH,
    G_COUNT,
    G_PUT,
    G_END,
    P_END
  } plan_state_t;

  plan_state_t state;
  logic [2:0]  x;                         // cell of the next set
  logic [11:0] p;                         // next sorted index to hold
  logic [11:0] end_index;
  logic [11:0] size;
  logic [10:0] h0;
  logic [3:0]  n;
  logic [2:0]  xa;
  logic [2:0]  xb;
  logic        piece;
  logic        row_end;
  logic        shadow_busy;
  logic        shadow_ready;
  logic        consume;

  // range steps
  logic [2:0]  slot;
  logic        part;
  logic        wrap;
  logic        first_entry;
  logic [2:0]  cell_start;
  logic [3:0]  cell_span;
  logic [3:0]  cell_last;
  logic [3:0]  low_cell;
  logic [3:0]  high_cell;
  logic [3:0]  low_cell_q;
  logic [3:0]  high_cell_q;
  logic [11:0] range_start;
  logic [11:0] range_end;
  logic [11:0] range_count;
  logic [7:0]  range_addr;
  logic [8:0]  piece_count;

  // entry queue, whose newest entry waits in pend until the next one shows
  // whether it is the last of its set
  typedef struct packed {
    logic        set_first;
    logic        set_last;
    logic        release_half;
    logic [7:0]  addr;
    logic [10:0] j;
    logic [8:0]  count;
  } entry_t;

  entry_t      pend;
  logic        pend_valid;
  entry_t      fifo [DEPTH];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_count;
  logic        can_put;
  logic        put;
  entry_t      put_entry;
  entry_t      final_entry;
  logic        push;
  logic        pop;
  logic        step_done;

  // stream
  entry_t      head;
  logic        head_ok;
  logic        current_valid;
  logic        current_first;
  logic        current_last;
  logic        current_release;
  logic        current_half;
  logic [7:0]  current_addr;
  logic [10:0] current_j;
  logic [8:0]  current_left;
  logic        next_half;
  logic        current_end;
  logic        issue;
  logic [3:0]  sets_in_flight;

  // BOUNDARY READ PORT
  always_comb begin
    read_slot = slot;
    read_cell = low_cell_q;
    case (state)
      F_FIRST: begin
        read_slot = 3'd0;
        read_cell = 4'(x) + 4'd1;
      end
      F_NEXT: begin
        read_slot = 3'd0;
        read_cell = 4'(xb) + 4'd2;
      end
      G_HIGH: begin
        read_cell = high_cell_q;
      end
      default: begin
      end
    endcase
  end

  assign bound_read = bound[read_slot][read_cell];
  assign last_row = plan_row == 4'(ROWS - 1);

  // RANGE OF ONE STEP
  // Slot 0 lists cells xa to xb + 1 and the other slots xa - 1 to xb + 1,
  // cut at eight cells. A list that runs past x = 7 goes on as a second
  // range from cell 0.
  assign cell_start = slot == 3'd0 ? xa : xa - 3'd1;
  assign cell_span = slot == 3'd0 ? 4'(xb - xa) + 4'd2 : 4'(xb - xa) + 4'd3;
  assign cell_last = 4'(cell_start) + (cell_span > 4'd8 ? 4'd8 : cell_span) - 4'd1;
  assign low_cell = part ? 4'd0 : 4'(cell_start);
  assign high_cell = part ? cell_last - 4'd7 : (cell_last > 4'd7 ? 4'd8 : cell_last + 4'd1);

  assign piece_count = fallback && range_count > 12'(CHUNK) ? 9'(CHUNK) : range_count[8:0];
  assign can_put = !pend_valid || fifo_count < 4'(DEPTH);

  assign job_valid = state == G_PUT && fallback && range_count != 12'd0 && can_put;
  assign job_first = range_start[10:0];
  assign job_count = piece_count;

  always_comb begin
    put = 1'b0;
    put_entry = '0;
    put_entry.set_first = first_entry;
    put_entry.release_half = fallback;
    put_entry.j = range_start[10:0];
    put_entry.count = piece_count;
    put_entry.addr = fallback ? 8'd0 : range_addr;
    if (state == G_PUT && range_count != 12'd0) begin
      put = fallback ? job_take : can_put;
    end
  end

  assign step_done = range_count == 12'd0 || (put && range_count == 12'(piece_count));
  assign consume = issue && current_first;

  // PLANNER STATE
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      state <= P_IDLE;
      if (pass_start) begin
        state <= P_REQUEST;
      end
      plan_row <= '0;
      plan_request <= 1'b0;
      fallback_done <= 1'b0;
      overflow <= 1'b0;
      shadow_busy <= 1'b0;
      shadow_ready <= 1'b0;
      pend_valid <= 1'b0;
      held_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      held_valid <= 1'b0;
      plan_request <= 1'b0;
      fallback_done <= 1'b0;
      sum_valid <= plan_bound_valid;

      case (state)
        // NEIGHBORHOOD
        P_REQUEST: begin
          plan_request <= 1'b1;
          state <= P_BOUNDS;
        end
        P_BOUNDS: begin
          if (sum_valid && sum_slot == 3'd4) begin
            state <= P_DECIDE;
          end
        end
        P_DECIDE: begin
          if (total > 14'd256) begin
            overflow <= 1'b1;
          end
          if (!empty) begin
            state <= F_FIRST;
          end else if (last_row) begin
            state <= P_END;
          end else begin
            state <= P_REQUEST;
            plan_row <= plan_row + 4'd1;
          end
        end

        // HELD SET
        F_FIRST: begin
          state <= F_REST;
        end
        F_REST: begin
          state <= F_CUT;
        end
        // a set starts at the cell of its first particle
        F_CUT: begin
          h0 <= p[10:0];
          xa <= x;
          xb <= x;
          if (size == 12'd0) begin
            state <= F_FIRST;
          end else if (size > 12'(LANES)) begin
            n <= 4'(LANES);
            p <= p + 12'(LANES);
            piece <= 1'b1;
            row_end <= 1'b0;
            state <= P_SET;
          end else begin
            n <= size[3:0];
            p <= end_index;
            piece <= 1'b0;
            row_end <= x == 3'd7;
            state <= F_NEXT;
            if (x == 3'd7) begin
              state <= P_SET;
            end
          end
        end
        F_NEXT: begin
          state <= F_COUNT;
        end
        F_COUNT: begin
          state <= F_GROW;
        end
        F_GROW: begin
          if (size <= 12'(LANES) - 12'(n)) begin
            n <= n + size[3:0];
            xb <= xb + 3'd1;
            p <= end_index;
            row_end <= xb == 3'd6;
            state <= F_NEXT;
            if (xb == 3'd6) begin
              state <= P_SET;
            end
          end else begin
            state <= P_SET;
          end
        end

        P_SET: begin
          if (!shadow_busy) begin
            held_valid <= 1'b1;
            state <= G_INDEX;
          end
        end

        // STREAM RANGES
        G_INDEX: begin
          state <= G_LOW;
        end
        G_LOW: begin
          state <= G_HIGH;
        end
        G_HIGH: begin
          state <= G_COUNT;
        end
        G_COUNT: begin
          state <= G_PUT;
        end
        G_PUT: begin
          if (step_done) begin
            if ((!part && wrap) || slot != 3'd4) begin
              state <= G_INDEX;
            end else begin
              state <= G_END;
            end
          end
        end
        G_END: begin
          if (can_put) begin
            fallback_done <= fallback && row_end;
            if (!row_end) begin
              state <= F_FIRST;
            end else if (last_row) begin
              state <= P_END;
            end else begin
              state <= P_REQUEST;
              plan_row <= plan_row + 4'd1;
            end
          end
        end

        default: begin
        end
      endcase

      if (state == P_DECIDE) begin
        p <= bound[0][0];
      end

      if (state == P_SET && !shadow_busy) begin
        shadow_busy <= 1'b1;
      end else if (consume) begin
        shadow_busy <= 1'b0;
      end

      if (held_done) begin
        shadow_ready <= 1'b1;
      end else if (consume) begin
        shadow_ready <= 1'b0;
      end

      if (put) begin
        pend_valid <= 1'b1;
      end else if (state == G_END && can_put) begin
        pend_valid <= 1'b0;
      end
    end
  end

  // PLANNER DATA
  always_ff @(posedge clk) begin
    if (plan_bound_valid) begin
      for (int c = 0; c < 9; c++) begin
        bound[plan_bound_slot][c] <= plan_bound[12*c +: 12];
      end
      sum_slot <= plan_bound_slot;
      sum_count <= plan_bound[107:96] - plan_bound[11:0];
    end

    if (plan_bound_valid && plan_bound_slot == 3'd0) begin
      total <= '0;
    end else if (sum_valid) begin
      total <= total + 14'(sum_count);
    end

    if (sum_valid) begin
      delta[sum_slot] <= total[7:0] - bound[sum_slot][0][7:0];
    end

    if (sum_valid && sum_slot == 3'd0) begin
      empty <= sum_count == 12'd0;
    end

    if (state == P_DECIDE) begin
      fallback <= total > 14'd256;
      x <= '0;
    end

    if (state == F_CUT && size == 12'd0) begin
      x <= x + 3'd1;
    end

    if (state == F_FIRST || state == F_NEXT) begin
      end_index <= bound_read;
    end

    if (state == F_REST || state == F_COUNT) begin
      size <= end_index - p;
    end

    if (state == P_SET && !shadow_busy) begin
      held_first <= h0;
      held_count <= n;
      slot <= '0;
      part <= 1'b0;
      first_entry <= 1'b1;
      x <= piece ? x : xb + 3'd1;
    end

    if (state == G_INDEX) begin
      low_cell_q <= low_cell;
      high_cell_q <= high_cell;
      wrap <= cell_last > 4'd7;
    end

    if (state == G_LOW) begin
      range_start <= bound_read;
    end

    if (state == G_HIGH) begin
      range_end <= bound_read;
    end

    if (state == G_COUNT) begin
      range_count <= range_end - range_start;
      range_addr <= range_start[7:0] + delta[slot];
    end

    if (put) begin
      range_start <= range_start + 12'(piece_count);
      range_count <= range_count - 12'(piece_count);
      first_entry <= 1'b0;
    end

    if (state == G_PUT && step_done) begin
      if (!part && wrap) begin
        part <= 1'b1;
      end else begin
        part <= 1'b0;
        slot <= slot + 3'd1;
      end
    end

    if (put) begin
      pend <= put_entry;
    end
  end

  // ENTRY QUEUE
  always_comb begin
    final_entry = pend;
    final_entry.set_last = 1'b1;
    final_entry.release_half = fallback || row_end;
  end

  assign push = pend_valid && (put || (state == G_END && can_put));

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + (push ? 4'd1 : 4'd0) - (pop ? 4'd1 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_write] <= state == G_END ? final_entry : pend;
    end
  end

  // STREAM
  // A set's first word waits for its shadow registers, and a range for its
  // window half. Within the queue one range follows another with no gap.
  assign head = fifo[fifo_read];
  assign head_ok = fifo_count != 4'd0 && half_full[next_half]
                   && (!head.set_first || (shadow_ready && !consume));
  assign issue = current_valid && room;
  assign current_end = current_left == 9'd1;
  assign pop = head_ok && (!current_valid || (issue && current_end));

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      current_valid <= 1'b0;
      next_half <= 1'b0;
      strm_valid <= 1'b0;
      set_load <= 1'b0;
      strm_last <= 1'b0;
    end else begin
      if (pop) begin
        current_valid <= 1'b1;
      end else if (issue && current_end) begin
        current_valid <= 1'b0;
      end

      if (pop) begin
        next_half <= next_half ^ head.release_half;
      end

      strm_valid <= issue;
      set_load <= consume;
      strm_last <= issue && current_end && current_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      current_first <= head.set_first;
      current_last <= head.set_last;
      current_release <= head.release_half;
      current_half <= next_half;
      current_addr <= head.addr;
      current_j <= head.j;
      current_left <= head.count;
    end else if (issue) begin
      current_first <= 1'b0;
      current_addr <= current_addr + 8'd1;
      current_j <= current_j + 11'd1;
      current_left <= current_left - 9'd1;
    end

    strm_j <= current_j;
    strm_half <= current_half;

    if (consume) begin
      set_h0 <= held_first;
      set_n <= held_count;
    end
  end

  assign win_rd = issue;
  assign win_rd_half = current_half;
  assign win_rd_addr = current_addr;
  assign release_valid = issue && current_end && current_release;
  assign release_half = current_half;

  // DONE
  logic [1:0] quiet;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      sets_in_flight <= '0;
      quiet <= '0;
      done <= 1'b0;
    end else begin
      sets_in_flight <= sets_in_flight + (issue && current_end && current_last ? 4'd1 : 4'd0)
                        - (hit_valid && hit_last ? 4'd1 : 4'd0);

      // The encoder's and loader's idles are registered, so they are sampled
      // over a few cycles. The loader may still walk empty home rows after
      // the last set, and done waits for its last row answer.
      if (state == P_END && fifo_count == 4'd0 && !current_valid && sets_in_flight == 4'd0 && lenc_idle
          && wload_idle) begin
        quiet <= quiet == 2'd3 ? quiet : quiet + 2'd1;
      end else begin
        quiet <= '0;
      end

      if (quiet == 2'd3) begin
        done <= 1'b1;
      end
    end
  end

endmodule
