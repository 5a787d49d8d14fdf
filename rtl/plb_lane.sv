// One held particle and its three-stage distance filter.
module plb_lane (
  input  logic        clk,
  input  logic        shadow_wr,
  input  logic [50:0] shadow_data,
  input  logic        set_load,
  input  logic [50:0] strm_coord,     // stream stage register
  input  logic        strm_after,     // streamed index above this lane's
  input  logic        active,         // lane below n
  input  logic [19:0] radius_sq,
  output logic        hit,
  input  logic        scan_en
);

  logic        shadow_clk;
  logic        held_clk;
  logic [50:0] shadow;
  logic [50:0] held;

  logic [2:0][8:0]  trunc;
  logic [2:0]       same;
  logic [2:0]       plus;
  logic [1:0]       near;
  logic             tested;

  logic [2:0][8:0]  trunc_q;
  logic             tested_q;

  logic [2:0][17:0] square;
  logic [2:0][17:0] square_q;
  logic             tested_qq;

  logic [19:0]      distance;

  // SHADOW AND HELD REGISTERS
  plb_clock_gate u_shadow_gate (
    .clk     (clk),
    .en      (shadow_wr),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  plb_clock_gate u_held_gate (
    .clk     (clk),
    .en      (set_load),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= shadow_data;
  end

  always_ff @(posedge held_clk) begin
    held <= shadow;
  end

  // DIFFERENCE AND TRUNCATION
  // The difference is formed both ways on bits 15:0 and the non-negative one
  // is kept, which is enough for a tested pair (under 2^15 apart).
  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic [16:0] coord_j;
    logic [16:0] coord_i;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] forward;
    logic [14:0] backward;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0]  cell_step;

    assign coord_j = strm_coord[17*a+16:17*a];
    assign coord_i = held[17*a+16:17*a];
    assign forward = coord_j[15:0] - coord_i[15:0];
    assign backward = coord_i[14:0] - coord_j[14:0];
    assign trunc[a] = forward[15] ? backward[14:6] : forward[14:6];

    assign cell_step = coord_j[16:14] - coord_i[16:14];
    assign same[a] = cell_step == 3'd0;
    assign plus[a] = cell_step == 3'd1;
    if (a < 2) begin : g_near
      assign near[a] = same[a] | plus[a] | (cell_step == 3'd7);
    end
  end

  // HALF-SHELL TEST
  assign tested = active & ((plus[2] & near[1] & near[0])
                          | (same[2] & plus[1] & near[0])
                          | (same[2] & same[1] & plus[0])
                          | (same[2] & same[1] & same[0] & strm_after));

  always_ff @(posedge clk) begin
    trunc_q <= trunc;
    tested_q <= tested;
  end

  // SQUARES
  for (genvar a = 0; a < 3; a++) begin : g_square
    logic [17:0]      diagonal;
    logic [7:0][17:0] product;

    for (genvar i = 0; i < 9; i++) begin : g_diagonal
      assign diagonal[2*i] = trunc_q[a][i];
      assign diagonal[2*i+1] = 1'b0;
    end

    for (genvar i = 0; i < 8; i++) begin : g_product
      assign product[i] = 18'(trunc_q[a][8:i+1] & {(8-i){trunc_q[a][i]}}) << (2*i+2);
    end

    assign square[a] = diagonal + product[0] + product[1] + product[2] + product[3]
                     + product[4] + product[5] + product[6] + product[7];
  end

  always_ff @(posedge clk) begin
    square_q <= square;
    tested_qq <= tested_q;
  end

  // SUM AND COMPARE
  assign distance = 20'(square_q[0]) + 20'(square_q[1]) + 20'(square_q[2]);

  always_ff @(posedge clk) begin
    hit <= tested_qq & (distance <= radius_sq);
  end

endmodule
