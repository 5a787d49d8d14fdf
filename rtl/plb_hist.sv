// Histogram read-modify-write pipeline for one cell-table macro.
module plb_hist (
  input  logic        clk,
  input  logic        rst,
  input  logic        epoch,
  input  logic        req_valid,      // from a register of plb_bin
  input  logic [8:0]  req_cell,
  output logic        ren,
  output logic [6:0]  raddr,
  input  logic [63:0] rdata,
  output logic        wen,
  output logic [6:0]  waddr,
  output logic [63:0] wdata,
  output logic [63:0] wmask
);

  // READ STAGE
  assign ren = req_valid;
  assign raddr = req_cell[8:2];

  // STAGE REGISTERS
  // Read, increment and write stages. A read is taken at the same edge as
  // the write of the request three ahead of it, and the register file
  // returns the old word then, so three pending counts are forwarded.
  // The matches are compared one cycle early.
  logic        read_valid;
  logic [8:0]  read_cell;
  logic        incr_valid;
  logic [8:0]  incr_cell;
  logic [11:0] incr_count;        // count before the increment
  logic        write_valid;
  logic [8:0]  write_cell;
  logic [11:0] write_count;       // count being written
  logic [11:0] written_count;     // count written at the last edge
  logic        take_incr;         // one-hot count select
  logic        take_write;
  logic        take_written;
  logic [3:0]  take_field;        // table field, one-hot
  logic        match_read;
  logic        match_incr;
  logic        match_write;

  assign match_read = read_valid && (req_cell == read_cell);
  assign match_incr = incr_valid && (req_cell == incr_cell);
  assign match_write = write_valid && (req_cell == write_cell);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      incr_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= req_valid;
      incr_valid <= read_valid;
      write_valid <= incr_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_cell <= req_cell;
    take_incr <= match_read;
    take_write <= !match_read && match_incr;
    take_written <= !match_read && !match_incr && match_write;
    for (int k = 0; k < 4; k++) begin
      take_field[k] <= !match_read && !match_incr && !match_write && (req_cell[1:0] == 2'(k));
    end
  end

  // COUNT SELECT
  // Only the field select and the forward select lie after the table read.
  logic [11:0] field_count;
  logic        field_epoch;
  logic [11:0] incr_next;
  logic [11:0] count_old;

  always_comb begin
    field_count = 12'd0;
    field_epoch = 1'b0;
    for (int k = 0; k < 4; k++) begin
      field_count = field_count | (rdata[16 * k +: 12] & {12{take_field[k]}});
      field_epoch = field_epoch | (rdata[16 * k + 15] & take_field[k]);
    end
  end

  assign incr_next = incr_count + 12'd1;

  // A field of another pass's epoch counts as zero.
  always_comb begin
    count_old = field_count & {12{field_epoch == epoch}};
    if (take_incr) begin
      count_old = incr_next;
    end
    if (take_write) begin
      count_old = write_count;
    end
    if (take_written) begin
      count_old = written_count;
    end
  end

  // INCREMENT STAGE
  always_ff @(posedge clk) begin
    if (read_valid) begin
      incr_cell <= read_cell;
      incr_count <= count_old;
    end
    if (incr_valid) begin
      write_cell <= incr_cell;
      write_count <= incr_next;
    end
    written_count <= write_count;
  end

  // WRITE STAGE
  assign wen = write_valid;
  assign waddr = write_cell[8:2];
  assign wdata = {4{epoch, 3'b000, write_count}};
  assign wmask = 64'hFFFF << (16 * write_cell[1:0]);

endmodule
