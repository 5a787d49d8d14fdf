// March C- BIST controller driving a group of SRAM wrappers in parallel.
module plb_mbist #(
  parameter int N256 = 0,
  parameter int NRF = 0,
  parameter int N64 = 3
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  output logic                      done,
  output logic [N256+NRF+N64-1:0]   fail,
  output logic                      bist_ce,
  output logic                      bist_we,
  output logic [7:0]                bist_addr,
  output logic                      bist_wbit,
  /* verilator lint_off ASCRANGE */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [N256*256-1:0]       rdata256,   // unused when N256 is 0
  input  logic [NRF*64-1:0]         rdatarf,    // unused when NRF is 0
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on ASCRANGE */
  input  logic [N64*64-1:0]         rdata64
);

  // Read data is compared in groups of 16 bits, one register stage per
  // group, so the 256-bit compare is split over two cycles.
  localparam int GROUP = 16;
  localparam int GROUPS256 = 256 / GROUP;
  localparam int GROUPS64 = 64 / GROUP;

  // SEQUENCER
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0).
  logic       started;
  logic       running;
  logic       second;
  logic [2:0] element;
  logic [7:0] address;
  logic       single;
  logic       down;
  logic       last_address;
  logic       op_write;
  logic       op_value;

  assign single = (element == 3'd0) || (element == 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      running <= 1'b0;
      second <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
    end else if (!started) begin
      started <= start;
      running <= start;
    end else if (running) begin
      second <= !single && !second;
      if (single || second) begin
        if (!last_address) begin
          address <= down ? address - 8'd1 : address + 8'd1;
        end else if (element == 3'd5) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end
      end
    end
  end

  // OPERATION DECODE
  // For a read the data bit is the expected background.
  assign op_write = single ? (element == 3'd0) : second;
  assign op_value = (element == 3'd1 || element == 3'd3) ? second : (element == 3'd2 || element == 3'd4) && !second;

  // ISSUE REGISTERS
  logic issue_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      bist_wbit <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      bist_ce <= running;
      bist_we <= running && op_write;
      bist_addr <= address;
      bist_wbit <= op_value;
      issue_last <= running && element == 3'd5 && last_address;
    end
  end

  // READ PIPELINE
  // Stage 1 is the macro access, stage 2 holds the group compares, stage 3
  // updates the fail bits.
  logic read1;
  logic value1;
  logic last1;
  logic read2;
  logic last2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read1 <= 1'b0;
      value1 <= 1'b0;
      last1 <= 1'b0;
      read2 <= 1'b0;
      last2 <= 1'b0;
    end else begin
      read1 <= bist_ce && !bist_we;
      value1 <= bist_wbit;
      last1 <= issue_last;
      read2 <= read1;
      last2 <= last1;
    end
  end

  // COMPARES AND FAIL BITS
  for (genvar m = 0; m < N256; m++) begin : g_check256
    logic [GROUPS256-1:0] mismatch;

    for (genvar g = 0; g < GROUPS256; g++) begin : g_group
      always_ff @(posedge clk) begin
        mismatch[g] <= |(rdata256[m*256+g*GROUP +: GROUP] ^ {GROUP{value1}});
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        fail[m] <= 1'b0;
      end else if (read2 && |mismatch) begin
        fail[m] <= 1'b1;
      end
    end
  end

  // The register files hold 128 words and take part in the lower half only.
  if (NRF > 0) begin : g_rf
    logic low1;
    logic low2;

    always_ff @(posedge clk) begin
      if (rst) begin
        low1 <= 1'b0;
        low2 <= 1'b0;
      end else begin
        low1 <= !bist_addr[7];
        low2 <= low1;
      end
    end

    for (genvar m = 0; m < NRF; m++) begin : g_check
      logic [GROUPS64-1:0] mismatch;

      for (genvar g = 0; g < GROUPS64; g++) begin : g_group
        always_ff @(posedge clk) begin
          mismatch[g] <= |(rdatarf[m*64+g*GROUP +: GROUP] ^ {GROUP{value1}});
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          fail[N256+m] <= 1'b0;
        end else if (read2 && low2 && |mismatch) begin
          fail[N256+m] <= 1'b1;
        end
      end
    end
  end

  for (genvar m = 0; m < N64; m++) begin : g_check64
    logic [GROUPS64-1:0] mismatch;

    for (genvar g = 0; g < GROUPS64; g++) begin : g_group
      always_ff @(posedge clk) begin
        mismatch[g] <= |(rdata64[m*64+g*GROUP +: GROUP] ^ {GROUP{value1}});
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        fail[N256+NRF+m] <= 1'b0;
      end else if (read2 && |mismatch) begin
        fail[N256+NRF+m] <= 1'b1;
      end
    end
  end

  // DONE
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else if (last2) begin
      done <= 1'b1;
    end
  end

endmodule
