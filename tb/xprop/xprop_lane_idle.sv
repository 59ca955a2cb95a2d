// Lane source of vertical blanking lines, F = 0, with black between the timing references.
module xprop_lane_idle #(
  parameter int LINE_WORDS = 64
) (
  input  logic        clk,
  output logic [19:0] data
);

  localparam logic [9:0] BLACK_Y = 10'h040;
  localparam logic [9:0] BLACK_C = 10'h200;
  localparam logic [9:0] EAV_BLANK = 10'h2D8;   // F 0, V 1, H 1
  localparam logic [9:0] SAV_BLANK = 10'h2AC;   // F 0, V 1, H 0

  int position = 0;

  function automatic logic [9:0] luma(input int word);
    case (word)
      0, LINE_WORDS / 2: luma = 10'h3FF;
      1, 2, LINE_WORDS / 2 + 1, LINE_WORDS / 2 + 2: luma = 10'h000;
      3: luma = EAV_BLANK;
      LINE_WORDS / 2 + 3: luma = SAV_BLANK;
      default: luma = BLACK_Y;
    endcase
  endfunction

  initial begin
    data = {BLACK_C, BLACK_Y};
  end

  always @(posedge clk) begin
    data <= {BLACK_C, luma(position)};
    position <= (position + 1) % LINE_WORDS;
  end

endmodule
