// Position beat registers, staging-word packing and histogram requests.
module plb_bin (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] pos_data,
  input  logic         take,           // beat taken at this edge
  input  logic         take_first,
  input  logic         take_last,
  output logic [1:0]   stage_ce,
  output logic [7:0]   stage_addr,
  output logic [255:0] stage_wdata,
  output logic         hist_valid,
  output logic [8:0]   hist_cell0,
  output logic [8:0]   hist_cell1
);

  // BEAT REGISTER
  // The data is loaded on every edge so that pos_valid drives no enable.
  logic [127:0] beat;
  logic         beat_valid;
  logic         beat_odd;
  logic         beat_last;
  logic [127:0] even_beat;
  logic         lone_write;      // last beat of an odd count, written a cycle late
  logic [8:0]   word;

  always_ff @(posedge clk) begin
    beat <= pos_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_odd <= 1'b0;
      beat_last <= 1'b0;
      lone_write <= 1'b0;
      word <= 9'd0;
    end else begin
      beat_valid <= take;
      beat_last <= take_last;
      lone_write <= beat_valid && !beat_odd && beat_last;
      if (take) begin
        beat_odd <= take_first ? 1'b0 : !beat_odd;
      end
      if (take_first) begin
        word <= 9'd0;
      end else if (stage_ce != 2'b00) begin
        word <= word + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_odd) begin
      even_beat <= beat;
    end
  end

  // STAGING WRITE
  logic write_word;

  assign write_word = (beat_valid && beat_odd) || lone_write;
  assign stage_ce = {write_word && word[8], write_word && !word[8]};
  assign stage_addr = word[7:0];
  assign stage_wdata = {beat, even_beat};

  // HISTOGRAM REQUESTS
  assign hist_valid = beat_valid;
  assign hist_cell0 = {beat[50:48], beat[33:31], beat[16:14]};
  assign hist_cell1 = {beat[114:112], beat[97:95], beat[80:78]};

endmodule
