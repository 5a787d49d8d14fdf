// Scatter of the staged particles into the sorted store, with the slot map.
module plb_scatter (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,            // one-cycle pulse
  input  logic         epoch,
  input  logic [11:0]  particles,        // particles in the pass
  output logic         done,             // every particle written and every slot-map beat taken
  output logic [1:0]   stage_ce,
  output logic [7:0]   stage_addr,
  input  logic [255:0] stage_rdata0,
  input  logic [255:0] stage_rdata1,
  output logic [1:0]   cell_ren,
  output logic [6:0]   cell_raddr,
  input  logic [23:0]  cell_pointer0,    // pointer fields of both halves
  input  logic [23:0]  cell_pointer1,
  output logic [1:0]   cell_wen,
  output logic [6:0]   cell_waddr,
  output logic [63:0]  cell_wdata,
  output logic [63:0]  cell_wmask,
  output logic         store_wr_valid,
  output logic [10:0]  store_wr_index,
  output logic [63:0]  store_wr_data,
  output logic         sm_valid,
  input  logic         sm_ready,
  output logic [127:0] sm_data
);

  // SLOT CREDIT
  // Slots issued and not yet taken by the merger, at most two beats.
  logic [4:0]  reserved;
  logic [11:0] remaining;            // particles not yet issued
  logic        issue;
  logic        sm_take;
  logic [3:0]  sm_count;

  assign sm_take = sm_valid && sm_ready;
  assign sm_count = sm_data[124:121];

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 5'd0;
    end else begin
      reserved <= reserved + {4'd0, issue} - (sm_take ? {1'b0, sm_count} : 5'd0);
    end
  end

  // STAGING READ
  // The next word is read only when the buffer will be empty at the edge
  // its data arrives, so an issue stall never loses a word.
  logic [9:0]   words_left;
  logic [8:0]   read_word;
  logic         read_pending;
  logic         read_macro;
  logic [255:0] buffer;
  logic [2:0]   buffer_left;
  logic [1:0]   buffer_index;
  logic         read_launch;
  logic         available;
  logic [255:0] stage_rdata;

  assign available = read_pending || (buffer_left != 3'd0);
  assign issue = available && (remaining != 12'd0) && (reserved < 5'd22);
  assign read_launch = (words_left != 10'd0) && !read_pending
                       && ((buffer_left == 3'd0) || ((buffer_left == 3'd1) && issue));

  assign stage_ce = {read_launch && read_word[8], read_launch && !read_word[8]};
  assign stage_addr = read_word[7:0];
  assign stage_rdata = read_macro ? stage_rdata1 : stage_rdata0;

  always_ff @(posedge clk) begin
    if (rst) begin
      words_left <= 10'd0;
      read_word <= 9'd0;
      read_pending <= 1'b0;
      buffer_left <= 3'd0;
      remaining <= 12'd0;
    end else begin
      read_pending <= read_launch;
      if (start) begin
        words_left <= particles[11:2] + {9'd0, particles[1:0] != 2'd0};
        read_word <= 9'd0;
        remaining <= particles;
      end else begin
        if (read_launch) begin
          words_left <= words_left - 10'd1;
          read_word <= read_word + 9'd1;
        end
        if (issue) begin
          remaining <= remaining - 12'd1;
        end
      end
      if (start) begin
        buffer_left <= 3'd0;
      end else if (read_pending) begin
        buffer_left <= issue ? 3'd3 : 3'd4;
      end else if (issue) begin
        buffer_left <= buffer_left - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= read_word[8];
    if (read_pending) begin
      buffer <= stage_rdata;
      buffer_index <= issue ? 2'd1 : 2'd0;
    end else if (issue) begin
      buffer_index <= buffer_index + 2'd1;
    end
  end

  // ISSUE STAGE
  logic        issue_valid;
  logic [63:0] issue_data;
  logic [8:0]  issue_cell;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_data <= read_pending ? stage_rdata[63:0] : buffer[64 * buffer_index +: 64];
    end
  end

  assign issue_cell = {issue_data[50:48], issue_data[33:31], issue_data[16:14]};

  // POINTER READ
  assign cell_ren = {issue_valid && issue_cell[1], issue_valid && !issue_cell[1]};
  assign cell_raddr = issue_cell[8:2];

  // STAGE REGISTERS
  // Read, increment and write stages. A read is taken at the same edge as
  // the write of the request three ahead of it, and the register file
  // returns the old word then, so three pending pointers are
  // forwarded. The matches are compared one cycle early.
  logic        read_valid;
  logic [8:0]  read_cell;
  logic [63:0] read_data;
  logic [8:0]  incr_cell;
  logic [11:0] incr_pointer;        // pointer before the increment
  logic        write_valid;
  logic [8:0]  write_cell;
  logic [11:0] write_pointer;       // pointer being written
  logic [11:0] written_pointer;     // pointer written at the last edge
  logic        take_incr;           // one-hot pointer select
  logic        take_write;
  logic        take_written;
  logic [3:0]  take_field;          // table half, one-hot over both macros
  logic        match_read;
  logic        match_incr;
  logic        match_write;

  assign match_read = read_valid && (issue_cell == read_cell);
  assign match_incr = store_wr_valid && (issue_cell == incr_cell);
  assign match_write = write_valid && (issue_cell == write_cell);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      store_wr_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      store_wr_valid <= read_valid;
      write_valid <= store_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_cell <= issue_cell;
    read_data <= issue_data;
    take_incr <= match_read;
    take_write <= !match_read && match_incr;
    take_written <= !match_read && !match_incr && match_write;
    for (int k = 0; k < 4; k++) begin
      take_field[k] <= !match_read && !match_incr && !match_write && (issue_cell[1:0] == 2'(k));
    end
  end

  // POINTER SELECT
  // Only the half select and the forward select lie after the table read.
  logic [11:0] table_pointer;
  logic [11:0] incr_next;
  logic [11:0] pointer_old;

  assign table_pointer = (cell_pointer0[11:0] & {12{take_field[0]}})
                         | (cell_pointer0[23:12] & {12{take_field[1]}})
                         | (cell_pointer1[11:0] & {12{take_field[2]}})
                         | (cell_pointer1[23:12] & {12{take_field[3]}});

  assign incr_next = incr_pointer + 12'd1;

  always_comb begin
    pointer_old = table_pointer;
    if (take_incr) begin
      pointer_old = incr_next;
    end
    if (take_write) begin
      pointer_old = write_pointer;
    end
    if (take_written) begin
      pointer_old = written_pointer;
    end
  end

  // INCREMENT STAGE
  // The particle goes to the sorted store from here.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      incr_cell <= read_cell;
      incr_pointer <= pointer_old;
      store_wr_data <= read_data;
    end
    if (store_wr_valid) begin
      write_cell <= incr_cell;
      write_pointer <= incr_next;
    end
    written_pointer <= write_pointer;
  end

  assign store_wr_index = incr_pointer[10:0];

  // POINTER WRITE
  assign cell_wen = {write_valid && write_cell[1], write_valid && !write_cell[1]};
  assign cell_waddr = write_cell[8:2];
  assign cell_wdata = {2{epoch, 3'b000, write_pointer, 16'd0}};
  assign cell_wmask = write_cell[0] ? 64'hFFFF_0000_0000_0000 : 64'h0000_0000_FFFF_0000;

  // SLOT MAP PACKING
  logic [120:0] slots;
  logic [3:0]   slot_count;
  logic         flush;
  logic         move;
  logic         pipe_empty;

  assign pipe_empty = !issue_valid && !read_valid && !store_wr_valid;
  assign flush = (remaining == 12'd0) && pipe_empty && (slot_count != 4'd0);
  assign move = ((slot_count == 4'd11) || flush) && (!sm_valid || sm_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= 4'd0;
      sm_valid <= 1'b0;
    end else begin
      if (move) begin
        slot_count <= {3'd0, store_wr_valid};
      end else if (store_wr_valid) begin
        slot_count <= slot_count + 4'd1;
      end
      if (move) begin
        sm_valid <= 1'b1;
      end else if (sm_ready) begin
        sm_valid <= 1'b0;
      end
    end
  end

  // A beat leaves the slots clear, so unused slots of the last beat are zero.
  always_ff @(posedge clk) begin
    if (rst || move) begin
      slots <= {110'd0, store_wr_valid ? store_wr_index : 11'd0};
    end else if (store_wr_valid) begin
      for (int k = 0; k < 11; k++) begin
        if (slot_count == 4'(k)) begin
          slots[11 * k +: 11] <= store_wr_index;
        end
      end
    end
    if (move) begin
      sm_data <= {3'b110, slot_count, slots};
    end
  end

  assign done = (remaining == 12'd0) && (reserved == 5'd0) && !read_pending;

endmodule
