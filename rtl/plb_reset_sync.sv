// Reset synchronizer: asserts at once, releases on the second clock edge.
module plb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] release_n;

  // SYNCHRONIZER
  // These two flops are kept out of the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_n <= 2'b00;
    end else begin
      release_n <= {release_n[0], 1'b1};
    end
  end

  // TEST BYPASS
  assign rst = test_mode ? !rst_n_in : !release_n[1];

endmodule
