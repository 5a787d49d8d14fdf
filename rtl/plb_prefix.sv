// Prefix sum over the cell table, four cells a cycle.
module plb_prefix (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,          // one-cycle pulse
  input  logic        epoch,
  output logic        ren,
  output logic [6:0]  raddr,
  input  logic [63:0] rdata0,
  input  logic [63:0] rdata1,
  output logic        wen,
  output logic [6:0]  waddr,
  output logic [63:0] wdata0,
  output logic [63:0] wdata1,
  output logic        done            // one-cycle pulse with the last write
);

  // READ ADDRESS
  logic       reading;
  logic [6:0] read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_word <= 7'd0;
    end else if (start) begin
      reading <= 1'b1;
      read_word <= 7'd0;
    end else if (reading) begin
      reading <= (read_word != 7'd127);
      read_word <= read_word + 7'd1;
    end
  end

  assign ren = reading;
  assign raddr = read_word;

  // STAGE VALIDS AND WORDS
  logic [4:0] valid;              // field, count, pair, start, write
  logic [6:0] field_word;
  logic [6:0] count_word;
  logic [6:0] pair_word;
  logic [6:0] start_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 5'd0;
    end else begin
      valid <= {valid[3:0], reading};
    end
  end

  always_ff @(posedge clk) begin
    field_word <= read_word;
    count_word <= field_word;
    pair_word <= count_word;
    start_word <= pair_word;
  end

  // SLOT COUNTS
  // A field of another pass's epoch counts as zero. The counts are
  // registered before the add to keep the table read path short.
  logic [11:0] slot0 [4];
  logic [11:0] slot1 [4];

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      for (int k = 0; k < 4; k++) begin
        slot0[k] <= (rdata0[16 * k + 15] == epoch) ? rdata0[16 * k +: 12] : 12'd0;
        slot1[k] <= (rdata1[16 * k + 15] == epoch) ? rdata1[16 * k +: 12] : 12'd0;
      end
    end
  end

  // CELL COUNTS
  logic [11:0] count [4];

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      for (int k = 0; k < 4; k++) begin
        count[k] <= slot0[k] + slot1[k];
      end
    end
  end

  // PAIR SUMS
  logic [11:0] count0;
  logic [11:0] count2;
  logic [11:0] sum01;
  logic [11:0] sum23;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      count0 <= count[0];
      count2 <= count[2];
      sum01 <= count[0] + count[1];
      sum23 <= count[2] + count[3];
    end
  end

  // RUNNING SUM
  logic [11:0] base;
  logic [11:0] start_cell [4];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      base <= 12'd0;
    end else if (valid[3]) begin
      base <= base + sum01 + sum23;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      start_cell[0] <= base;
      start_cell[1] <= base + count0;
      start_cell[2] <= base + sum01;
      start_cell[3] <= base + sum01 + count2;
    end
  end

  // WRITE
  // Each half holds the pointer over the start, both equal to the start.
  logic [15:0] field [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      field[k] = {epoch, 3'b000, start_cell[k]};
    end
  end

  logic [6:0] write_word;

  always_ff @(posedge clk) begin
    write_word <= start_word;
  end

  assign wen = valid[4];
  assign waddr = write_word;
  assign wdata0 = {field[1], field[1], field[0], field[0]};
  assign wdata1 = {field[3], field[3], field[2], field[2]};
  assign done = valid[4] && (write_word == 7'd127);

endmodule
