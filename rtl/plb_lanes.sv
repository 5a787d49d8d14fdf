// Filter lanes of a partition with the shared stream pipeline.
module plb_lanes #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [19:0] radius_sq,
  input  logic        shadow_wr,
  input  logic [3:0]  shadow_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] shadow_data,               // index and type are not held
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        set_load,
  input  logic [10:0] set_h0,
  input  logic [3:0]  set_n,
  input  logic        strm_valid,
  input  logic [10:0] strm_j,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] strm_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        strm_last,
  output logic        hit_valid,
  output logic [10:0] hit_j,
  output logic [11:0] hit_mask,
  output logic        hit_last,
  output logic [10:0] hit_h0,
  output logic [3:0]  hit_n,
  input  logic        scan_en
);

  logic              set_clk;
  logic [10:0]       set_h0_q;
  logic [3:0]        set_n_q;

  logic              valid_s0;
  logic [10:0]       j_s0;
  logic [50:0]       coord_s0;
  logic              last_s0;

  logic [11:0]       offset;
  logic [LANES-1:0]  after;
  logic [LANES-1:0]  active;
  logic [LANES-1:0]  hit;

  logic              valid_s1;
  logic [10:0]       j_s1;
  logic              last_s1;
  logic [10:0]       h0_s1;
  logic [3:0]        n_s1;

  logic              valid_s2;
  logic [10:0]       j_s2;
  logic              last_s2;
  logic [10:0]       h0_s2;
  logic [3:0]        n_s2;

  // HELD SET
  plb_clock_gate u_set_gate (
    .clk     (clk),
    .en      (set_load),
    .scan_en (scan_en),
    .gclk    (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_h0_q <= set_h0;
    set_n_q <= set_n;
  end

  // STREAM INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s0 <= 1'b0;
    end else begin
      valid_s0 <= strm_valid;
    end
    j_s0 <= strm_j;
    coord_s0 <= strm_data[50:0];
    last_s0 <= strm_last;
  end

  // SHARED INDEX AND LANE DECODE
  assign offset = {1'b0, j_s0} - {1'b0, set_h0_q};

  for (genvar k = 0; k < LANES; k++) begin : g_decode
    assign after[k] = $signed(offset) > $signed(12'(k));
    assign active[k] = set_n_q > 4'(k);
  end

  // LANES
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    plb_lane u_lane (
      .clk         (clk),
      .shadow_wr   (shadow_wr & (shadow_slot == 4'(k))),
      .shadow_data (shadow_data[50:0]),
      .set_load    (set_load),
      .strm_coord  (coord_s0),
      .strm_after  (after[k]),
      .active      (active[k]),
      .radius_sq   (radius_sq),
      .hit         (hit[k]),
      .scan_en     (scan_en)
    );
  end

  // STREAM PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      valid_s1 <= valid_s0;
      valid_s2 <= valid_s1;
      hit_valid <= valid_s2;
    end
    j_s1 <= j_s0;
    last_s1 <= last_s0;
    h0_s1 <= set_h0_q;
    n_s1 <= set_n_q;
    j_s2 <= j_s1;
    last_s2 <= last_s1;
    h0_s2 <= h0_s1;
    n_s2 <= n_s1;
    hit_j <= j_s2;
    hit_last <= last_s2;
    hit_h0 <= h0_s2;
    hit_n <= n_s2;
  end

  assign hit_mask = 12'(hit);

endmodule
