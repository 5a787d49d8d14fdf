// List encoder with the list buffer FIFO of a partition.
module plb_lenc #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        pass_start,
  input  logic        hit_valid,
  input  logic [10:0] hit_j,
  input  logic [11:0] hit_mask,
  input  logic        hit_last,
  input  logic [10:0] hit_h0,
  input  logic [3:0]  hit_n,
  output logic        room,
  output logic        list_ce,
  output logic        list_we,
  output logic [7:0]  list_addr,
  output logic [63:0] list_wdata,
  input  logic [63:0] list_rdata,
  input  logic        lst_ready,
  output logic        lst_valid,
  output logic [63:0] lst_data,
  output logic [31:0] pairs,
  output logic        idle,
  input  logic        scan_en
);

  localparam int DEPTH = 8;          // token FIFO entries
  localparam int PTR = $clog2(DEPTH);
  localparam int IN_FLIGHT = 8;      // hit words that may follow a high room
  localparam int MAX_FILL = 95;      // tokens that close a list (32 words)

  // A FIFO entry is {end, token}. An entry with end set and a zero token is a
  // marker that closes a list whose last token is already queued.
  logic [DEPTH-1:0][20:0] entry;
  logic [PTR-1:0]         head;
  logic [PTR:0]           count;

  logic                   open;
  logic [10:0]            base;
  logic [6:0]             fill;

  logic                   any;
  logic [10:0]            base_use;
  logic [11:0]            step;
  logic                   escape;
  logic [19:0]            set_token;
  logic [19:0]            esc_token;
  logic [19:0]            hit_token;
  logic [1:0]             token_count;
  logic [6:0]             fill_next;
  logic                   close;
  logic                   marker;
  logic [1:0]             push;
  logic [2:0][20:0]       slot;
  logic [1:0]             push_q;
  logic [2:0][20:0]       slot_q;
  logic [PTR-1:0]         tail;

  logic [3:0][20:0]       peek;
  logic [3:0]             present;
  logic                   form;
  logic                   form_last;
  logic [2:0]             take;
  logic [59:0]            form_tokens;

  logic                   word_valid;
  logic                   word_last;
  logic [63:0]            word;

  logic [8:0]             write_ptr;
  logic [8:0]             read_ptr;
  logic [8:0]             done_ptr;
  logic [8:0]             stored;
  logic                   write;
  logic                   read;
  logic                   read_pending;

  logic [1:0][63:0]       prefetch;
  logic                   prefetch_head;
  logic                   prefetch_tail;
  logic [1:0]             prefetch_count;
  logic                   send;

  logic [3:0]             hit_count;

  // TOKEN GENERATION
  assign any = |hit_mask;
  assign base_use = open ? base : hit_h0;
  assign step = {1'b0, hit_j} - {1'b0, base_use};
  assign escape = step[11] | (|step[10:6]);

  assign set_token = {2'b01, hit_n, 3'b000, hit_h0};
  assign esc_token = {2'b11, 7'b0000000, hit_j};
  assign hit_token = {2'b10, escape ? 6'd0 : step[5:0], hit_mask};

  assign token_count = 2'(!open) + 2'(escape) + 2'd1;
  assign fill_next = (open ? fill : 7'd0) + 7'(token_count);
  assign close = hit_last | (fill_next >= 7'(MAX_FILL));
  assign marker = !any & hit_last & open;

  always_comb begin
    push = 2'd0;
    if (hit_valid & any) begin
      push = token_count;
    end else if (hit_valid & marker) begin
      push = 2'd1;
    end
  end

  // Tokens are packed to the front: SET, ESC, HIT, each only when needed.
  always_comb begin
    slot[0] = {close, hit_token};
    slot[1] = {close, hit_token};
    slot[2] = {close, hit_token};
    if (!open) begin
      slot[0] = {1'b0, set_token};
      if (escape) begin
        slot[1] = {1'b0, esc_token};
      end
    end else if (escape) begin
      slot[0] = {1'b0, esc_token};
    end
    if (marker) begin
      slot[0] = {1'b1, 20'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
    end else if (hit_valid & any) begin
      open <= !close;
    end else if (hit_valid & hit_last) begin
      open <= 1'b0;
    end
    if (hit_valid & any) begin
      base <= hit_j;
      fill <= fill_next;
    end
  end

  // TOKEN FIFO
  // The new tokens are registered first so that the entry clock gates are
  // enabled from registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      push_q <= 2'd0;
    end else begin
      push_q <= push;
    end
    slot_q <= slot;
  end

  assign tail = head + count[PTR-1:0];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [PTR-1:0] position;
    logic           entry_clk;
    logic [20:0]    value;

    assign position = PTR'(e) - tail;

    plb_clock_gate u_gate (
      .clk     (clk),
      .en      (position < PTR'(push_q)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= slot_q[position[1:0]];
    end

    assign entry[e] = value;
  end

  for (genvar p = 0; p < 4; p++) begin : g_peek
    assign peek[p] = entry[head + PTR'(p)];
    assign present[p] = count > (PTR+1)'(p);
  end

  // WORD PACKING
  // A full word is formed only once the entry after it is queued, so that its
  // tag is known. A marker there ends the list and is taken with the word.
  always_comb begin
    form = 1'b1;
    form_last = 1'b1;
    take = 3'd3;
    form_tokens = {peek[2][19:0], peek[1][19:0], peek[0][19:0]};
    if (present[0] & peek[0][20]) begin
      take = 3'd1;
      form_tokens = {40'd0, peek[0][19:0]};
    end else if (present[1] & peek[1][20]) begin
      take = 3'd2;
      form_tokens = {20'd0, peek[1][19:0], peek[0][19:0]};
    end else if (present[2] & peek[2][20]) begin
      take = 3'd3;
    end else if (present[3]) begin
      form_last = peek[3][20] & (peek[3][19:18] == 2'b00);
      take = form_last ? 3'd4 : 3'd3;
    end else begin
      form = 1'b0;
      take = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      count <= '0;
      word_valid <= 1'b0;
    end else begin
      head <= head + PTR'(take);
      count <= count + (PTR+1)'(push_q) - (PTR+1)'(take);
      word_valid <= form;
    end
    word_last <= form_last;
    word <= {form_last ? 2'b10 : 2'b01, 2'b00, form_tokens};
  end

  // LIST BUFFER
  // Writes take the port first. Words are read only up to the end of the last
  // complete list, into a two-word prefetch FIFO ahead of the list port.
  assign stored = write_ptr - read_ptr;
  assign write = word_valid;
  assign send = (prefetch_count != 2'd0) & lst_ready;
  assign read = !write & (read_ptr != done_ptr)
              & (2'(prefetch_count) + 2'(read_pending) - 2'(send) < 2'd2);

  assign list_ce = write | read;
  assign list_we = write;
  assign list_addr = write ? write_ptr[7:0] : read_ptr[7:0];
  assign list_wdata = word;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 9'd0;
      read_ptr <= 9'd0;
      done_ptr <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 9'd1;
      end
      if (write & word_last) begin
        done_ptr <= write_ptr + 9'd1;
      end
      if (read) begin
        read_ptr <= read_ptr + 9'd1;
      end
      read_pending <= read;
    end
  end

  // PREFETCH FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_head <= 1'b0;
      prefetch_tail <= 1'b0;
      prefetch_count <= 2'd0;
    end else begin
      if (read_pending) begin
        prefetch_tail <= !prefetch_tail;
      end
      if (send) begin
        prefetch_head <= !prefetch_head;
      end
      prefetch_count <= prefetch_count + 2'(read_pending) - 2'(send);
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_prefetch
    logic        prefetch_clk;
    logic [63:0] value;

    plb_clock_gate u_gate (
      .clk     (clk),
      .en      (read_pending & (prefetch_tail == 1'(p))),
      .scan_en (scan_en),
      .gclk    (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk) begin
      value <= list_rdata;
    end

    assign prefetch[p] = value;
  end

  assign lst_valid = send;
  assign lst_data = prefetch[prefetch_head];

  // ROOM
  // Every queued token can make one list word and every hit word still to come
  // three, so room keeps that much of the buffer free.
  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
    end else begin
      room <= 10'(stored) + 10'(count) + 10'(push_q) + 10'(word_valid) <= 10'(256 - 3 * IN_FLIGHT);
    end
  end

  // PAIR COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_count <= 4'd0;
    end else begin
      hit_count <= hit_valid ? 4'($countones(hit_mask[LANES-1:0])) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      pairs <= 32'd0;
    end else begin
      pairs <= pairs + 32'(hit_count);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) 6'(count) + 6'(push_q) - 6'(take) <= 6'(DEPTH));
  assert property (@(posedge clk) disable iff (rst) !(present[0] & peek[0][20] & (peek[0][19:18] == 2'b00)));
  assert property (@(posedge clk) disable iff (rst) !(write & (stored == 9'd256)));

  assign idle = !hit_valid & (push_q == 2'd0) & (count == '0) & !word_valid & (stored == 9'd0)
              & (prefetch_count == 2'd0) & !read_pending;

endmodule
