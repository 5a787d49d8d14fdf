// List merger: slot map, whole lists of the four partitions and the end-of-pass beat onto the list stream.
module plb_merge (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          sm_valid,
  output logic          sm_ready,
  input  logic [127:0]  sm_data,
  input  logic [3:0]    lst_valid,
  output logic [3:0]    lst_ready,
  input  logic [255:0]  lst_data,
  input  logic          eop_req,
  input  logic [11:0]   eop_particles,
  input  logic [7:0]    eop_pass,
  input  logic [127:0]  part_pairs,
  input  logic [3:0]    part_overflow,
  output logic          eop_taken,
  output logic [31:0]   eop_pairs,
  output logic          list_valid,
  input  logic          list_ready,
  output logic [127:0]  list_data
);

  localparam int DEPTH = 12;

  logic [63:0]        entry_word [4][DEPTH];
  logic [DEPTH-1:0]   entry_last [4];     // entry holds the last word of a list
  logic [DEPTH-1:0]   last_next [4];
  logic [DEPTH-1:0]   head_next [4];
  logic [DEPTH-1:0]   low_select [4];     // head entry of the chosen partition
  logic [DEPTH-1:0]   high_select [4];    // entry behind it, unless the head ends its list
  logic [3:0]         have_word;
  logic [3:0]         have_any;
  logic [3:0]         have_beat;
  logic [3:0]         head_last;
  logic [3:0]         next_last;
  logic [3:0]         pop_one;
  logic [3:0]         pop_two;

  logic         out_free;
  logic         out_eop;
  logic         out_load;
  logic         out_clk;
  logic         next_valid;
  logic         next_eop;
  logic [127:0] next_data;
  logic         next_free;
  logic         next_load;
  logic         next_clk;
  logic         skid_valid;
  logic         skid_eop;
  logic [127:0] skid_data;
  logic         skid_load;
  logic         skid_clk;
  logic         source_busy;
  logic         fill;
  logic [127:0] fill_data;
  logic         in_list;
  logic [1:0]   last_part;
  logic [1:0]   last_part_next;
  logic [1:0]   pick_part;
  logic [3:0]   choice;               // one-hot chosen partition
  logic [3:0]   choice_next;
  logic [1:0]   chosen;
  logic         chosen_valid;
  logic         chosen_beat;
  logic         list_end;
  logic         emit;
  logic         fifos_empty;
  logic [63:0]  beat_low;
  logic [63:0]  beat_high;
  logic         low_last;
  logic         high_last;
  logic         sm_take;
  logic         eop_load;
  logic [1:0]   eop_seen;
  logic         eop_sent;
  logic [31:0]  pairs_low;
  logic [31:0]  pairs_high;
  logic [127:0] eop_beat;

  // INPUT FIFOS
  for (genvar p = 0; p < 4; p++) begin : g_fifo
    logic [3:0]         wptr;
    logic [DEPTH-1:0]   head;             // one-hot read pointer
    logic [DEPTH-1:0]   head_step_one;
    logic [DEPTH-1:0]   head_step_two;
    logic [DEPTH-1:0]   written;
    logic               in_last;
    logic [3:0]         count;
    logic [3:0]         count_next;
    logic               ready_q;

    assign in_last = (lst_data[64*p+62 +: 2] == 2'b10);
    assign written = lst_valid[p] ? DEPTH'(1) << wptr : '0;
    assign last_next[p] = (entry_last[p] & ~written) | (written & {DEPTH{in_last}});

    assign head_step_one = {head[DEPTH-2:0], head[DEPTH-1]};
    assign head_step_two = {head[DEPTH-3:0], head[DEPTH-1:DEPTH-2]};
    assign head_next[p] = pop_two[p] ? head_step_two : (pop_one[p] ? head_step_one : head);

    assign head_last[p] = |(head & entry_last[p]);
    assign next_last[p] = |(head_step_one & entry_last[p]);
    assign have_word[p] = (count != 4'd0);
    assign have_any[p] = have_word[p] | lst_valid[p];
    assign have_beat[p] = (count > 4'd1) | (have_word[p] & head_last[p]);
    assign count_next = count + 4'(lst_valid[p]) - 4'(pop_one[p]) - 4'({pop_two[p], 1'b0});

    // Each entry has its own clock gate, which saves a hold multiplexer on every stored bit.
    // The last-word flag repeats the tag, so that the control logic reads no data bit.
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic         entry_clk;
      logic [63:0]  value;
      logic         last;

      plb_clock_gate u_gate (
        .clk     (clk),
        .en      (written[e]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= lst_data[64*p +: 64];
        last <= in_last;
      end

      assign entry_word[p][e] = value;
      assign entry_last[p][e] = last;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        wptr <= '0;
        head <= DEPTH'(1);
        count <= '0;
        ready_q <= 1'b0;
      end else begin
        if (lst_valid[p]) begin
          wptr <= (wptr == 4'(DEPTH - 1)) ? 4'd0 : wptr + 4'd1;
        end
        head <= head_next[p];
        count <= count_next;
        ready_q <= (count_next <= 4'(DEPTH - 8));
      end
    end

    assign lst_ready[p] = ready_q;

    // Up to seven words may arrive after ready falls
    assert property (@(posedge clk) disable iff (rst) !(lst_valid[p] & (count == 4'(DEPTH)) & ~pop_one[p] & ~pop_two[p]));
  end

  // LIST SELECTION
  // The choice register holds the partition of the list under way, or else the round-robin pick.
  assign chosen = {choice[3] | choice[2], choice[3] | choice[1]};
  assign fifos_empty = (have_word == 4'd0);

  // A new list waits while the slot map is still coming
  assign chosen_valid = in_list | (~fifos_empty & ~sm_valid);
  assign chosen_beat = |(choice & have_beat);
  assign low_last = |(choice & head_last);
  assign high_last = |(choice & next_last);

  // A beat is drawn only while the skid register is empty, so the draw never waits on list_ready
  assign emit = chosen_valid & chosen_beat & ~skid_valid;
  assign list_end = emit & (low_last | high_last);

  for (genvar p = 0; p < 4; p++) begin : g_pop
    assign pop_one[p] = emit & choice[p] & low_last;
    assign pop_two[p] = emit & choice[p] & ~low_last;
  end

  // Round robin from the partition after the last one started, over the words held after this cycle
  // A partition that ends its list now is counted as holding a word. It comes last in the order, and a
  // choice of a partition without a word is never used.
  assign last_part_next = (chosen_valid & ~in_list) ? chosen : last_part;

  always_comb begin
    pick_part = last_part_next;
    for (int k = 3; k >= 1; k--) begin
      if (have_any[2'(last_part_next + 2'(k))]) begin
        pick_part = 2'(last_part_next + 2'(k));
      end
    end
  end

  assign choice_next = (chosen_valid & ~list_end) ? choice : 4'b0001 << pick_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_list <= 1'b0;
      last_part <= 2'd3;
    end else begin
      if (emit) begin
        in_list <= ~low_last & ~high_last;
      end else begin
        in_list <= chosen_valid;
      end
      last_part <= last_part_next;
    end
  end

  // BEAT SELECTS
  // The choice and the one-hot entry selects are registered a cycle ahead, so a beat is an AND-OR of the
  // FIFO entries. They are reloaded in every cycle and need no reset, since no beat is drawn in the first
  // cycle after reset.
  always_ff @(posedge clk) begin
    choice <= choice_next;
  end

  for (genvar p = 0; p < 4; p++) begin : g_select
    logic [DEPTH-1:0]   open_next;        // head entries not ending a list

    assign open_next = head_next[p] & ~last_next[p];

    always_ff @(posedge clk) begin
      low_select[p] <= {DEPTH{choice_next[p]}} & head_next[p];
      high_select[p] <= {DEPTH{choice_next[p]}} & {open_next[DEPTH-2:0], open_next[DEPTH-1]};
    end
  end

  always_comb begin
    beat_low = '0;
    beat_high = '0;
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < DEPTH; e++) begin
        beat_low = beat_low | ({64{low_select[p][e]}} & entry_word[p][e]);
        beat_high = beat_high | ({64{high_select[p][e]}} & entry_word[p][e]);
      end
    end
  end

  // SLOT MAP
  // Ready depends on registers only, to keep the list port off the scatter's stall path
  assign sm_ready = ~skid_valid & ~in_list;
  assign sm_take = sm_valid & sm_ready;

  // END OF PASS
  // The pair sum takes two cycles, so eop_req must have been high for two cycles.
  always_ff @(posedge clk) begin
    pairs_low <= part_pairs[31:0] + part_pairs[63:32];
    pairs_high <= part_pairs[95:64] + part_pairs[127:96];
    eop_pairs <= pairs_low + pairs_high;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eop_seen <= '0;
      eop_sent <= 1'b0;
    end else begin
      eop_seen <= {eop_seen[0], eop_req};
      if (eop_load) begin
        eop_sent <= 1'b1;
      end else if (~eop_req) begin
        eop_sent <= 1'b0;
      end
    end
  end

  assign eop_load = eop_req & eop_seen[1] & ~eop_sent & ~skid_valid & ~in_list & ~sm_valid & fifos_empty
                  & (lst_valid == 4'd0);

  always_comb begin
    eop_beat = '0;
    eop_beat[127:125] = 3'b111;
    eop_beat[59:52] = eop_pass;
    eop_beat[51:48] = part_overflow;
    eop_beat[43:32] = eop_particles;
    eop_beat[31:0] = eop_pairs;
  end

  // BEAT SOURCE
  assign fill = sm_take | emit | eop_load;

  // The beat multiplexer does not wait for emit, because a beat that is not drawn only fills a register that
  // stays invalid.
  always_comb begin
    if (sm_take) begin
      fill_data = sm_data;
    end else if (fifos_empty) begin
      fill_data = eop_beat;
    end else begin
      fill_data = {beat_high, beat_low};
    end
  end

  // Clock enable for any cycle that can fill
  assign source_busy = sm_valid | (have_word != 4'd0) | eop_req;

  // BEAT QUEUE
  // The output register loads only from the next-beat register, and the skid register holds a beat drawn
  // while the output stalls, so list_ready reaches only the valid flags and two clock gates.
  assign out_free = ~list_valid | list_ready;
  assign next_free = ~next_valid | out_free;
  assign out_load = next_valid & out_free;
  assign next_load = next_free & (skid_valid | source_busy);
  assign skid_load = ~skid_valid & source_busy;

  plb_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  plb_clock_gate u_next_gate (
    .clk     (clk),
    .en      (next_load),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  plb_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      list_valid <= 1'b0;
      next_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        list_valid <= next_valid;
      end
      if (next_free) begin
        next_valid <= skid_valid | fill;
      end
      skid_valid <= (skid_valid | fill) & ~next_free;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= fill_data;
    skid_eop <= eop_load;
  end

  always_ff @(posedge next_clk) begin
    if (skid_valid) begin
      next_data <= skid_data;
      next_eop <= skid_eop;
    end else begin
      next_data <= fill_data;
      next_eop <= eop_load;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge out_clk) begin
    list_data <= next_data;
    out_eop <= next_eop;
  end

  assign eop_taken = list_valid & list_ready & out_eop;

endmodule
