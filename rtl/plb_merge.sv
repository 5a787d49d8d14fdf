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
  localparam int ROWS = DEPTH / 2;

  logic [3:0]   have_word;
  logic [3:0]   have_beat;
  logic [63:0]  head_word [4];
  logic [63:0]  next_word [4];
  logic [3:0]   pop_one;
  logic [3:0]   pop_two;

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
  logic [1:0]   list_part;
  logic [1:0]   last_part;
  logic [1:0]   pick_part;
  logic         pick_valid;
  logic [1:0]   chosen;
  logic         chosen_valid;
  logic         emit;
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
  // Even and odd words sit in separate rows, so the two words of a beat need one read of each.
  for (genvar p = 0; p < 4; p++) begin : g_fifo
    logic [63:0]  even_mem [ROWS];
    logic [63:0]  odd_mem [ROWS];
    logic [3:0]   wptr;
    logic [3:0]   rptr;
    logic [3:0]   count;
    logic [3:0]   count_next;
    logic [2:0]   even_row;
    logic [63:0]  even_word;
    logic [63:0]  odd_word;
    logic         ready_q;

    assign even_row = (rptr[0] && (rptr[3:1] == 3'(ROWS - 1))) ? 3'd0 : rptr[3:1] + 3'(rptr[0]);
    assign even_word = even_mem[even_row];
    assign odd_word = odd_mem[rptr[3:1]];
    assign head_word[p] = rptr[0] ? odd_word : even_word;
    assign next_word[p] = rptr[0] ? even_word : odd_word;
    assign have_word[p] = (count != 4'd0);
    assign have_beat[p] = (count > 4'd1) | (have_word[p] & (head_word[p][63:62] == 2'b10));
    assign count_next = count + 4'(lst_valid[p]) - 4'(pop_one[p]) - 4'({pop_two[p], 1'b0});

    // Each row has its own clock gate, which saves a hold multiplexer on every stored bit.
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic         even_clk;
      logic         odd_clk;
      logic [63:0]  even_value;
      logic [63:0]  odd_value;

      plb_clock_gate u_even_gate (
        .clk     (clk),
        .en      (lst_valid[p] & ~wptr[0] & (wptr[3:1] == 3'(r))),
        .scan_en (scan_en),
        .gclk    (even_clk)
      );

      plb_clock_gate u_odd_gate (
        .clk     (clk),
        .en      (lst_valid[p] & wptr[0] & (wptr[3:1] == 3'(r))),
        .scan_en (scan_en),
        .gclk    (odd_clk)
      );

      always_ff @(posedge even_clk) begin
        even_value <= lst_data[64*p +: 64];
      end

      always_ff @(posedge odd_clk) begin
        odd_value <= lst_data[64*p +: 64];
      end

      assign even_mem[r] = even_value;
      assign odd_mem[r] = odd_value;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        wptr <= '0;
        rptr <= '0;
        count <= '0;
        ready_q <= 1'b0;
      end else begin
        if (lst_valid[p]) begin
          wptr <= (wptr == 4'(DEPTH - 1)) ? 4'd0 : wptr + 4'd1;
        end
        if (pop_one[p]) begin
          rptr <= (rptr == 4'(DEPTH - 1)) ? 4'd0 : rptr + 4'd1;
        end
        if (pop_two[p]) begin
          rptr <= (rptr >= 4'(DEPTH - 2)) ? rptr - 4'(DEPTH - 2) : rptr + 4'd2;
        end
        count <= count_next;
        ready_q <= (count_next <= 4'(DEPTH - 8));
      end
    end

    assign lst_ready[p] = ready_q;

    // Up to seven words may arrive after ready falls
    assert property (@(posedge clk) disable iff (rst) !(lst_valid[p] & (count == 4'(DEPTH)) & ~pop_one[p] & ~pop_two[p]));
  end

  // LIST SELECTION
  // Round robin from the partition after the last one started
  always_comb begin
    pick_part = '0;
    pick_valid = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      if (have_word[2'(last_part + 2'(k))] && !pick_valid) begin
        pick_part = 2'(last_part + 2'(k));
        pick_valid = 1'b1;
      end
    end
  end

  // A new list waits while the slot map is still coming
  assign chosen = in_list ? list_part : pick_part;
  assign chosen_valid = in_list | (pick_valid & ~sm_valid);

  // A beat is drawn only while the skid register is empty, so the draw never waits on list_ready
  assign emit = chosen_valid & have_beat[chosen] & ~skid_valid;

  assign beat_low = head_word[chosen];
  assign low_last = (beat_low[63:62] == 2'b10);
  assign high_last = (next_word[chosen][63:62] == 2'b10);
  assign beat_high = low_last ? 64'd0 : next_word[chosen];

  for (genvar p = 0; p < 4; p++) begin : g_pop
    assign pop_one[p] = emit & (chosen == 2'(p)) & low_last;
    assign pop_two[p] = emit & (chosen == 2'(p)) & ~low_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_list <= 1'b0;
      list_part <= '0;
      last_part <= 2'd3;
    end else begin
      if (emit) begin
        in_list <= ~low_last & ~high_last;
      end else begin
        in_list <= chosen_valid;
      end
      if (chosen_valid) begin
        list_part <= chosen;
      end
      if (chosen_valid & ~in_list) begin
        last_part <= chosen;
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

  assign eop_load = eop_req & eop_seen[1] & ~eop_sent & ~skid_valid & ~in_list & ~sm_valid
                  & (have_word == 4'd0) & (lst_valid == 4'd0);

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

  always_comb begin
    if (sm_take) begin
      fill_data = sm_data;
    end else if (emit) begin
      fill_data = {beat_high, beat_low};
    end else begin
      fill_data = eop_beat;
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
