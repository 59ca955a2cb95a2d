// Capture register of the lane word, placed at the lane pins.
module dei_chan_lane_capture (
  input  logic        lane_clk,
  input  logic [19:0] lane_data,
  output logic [19:0] word
);

  // No reset, so the flops can sit right at the pins with nothing in front
  always_ff @(posedge lane_clk) begin
    word <= lane_data;
  end

endmodule
