// Registered minimum tree over the N SADs of a pass; ties keep the lower position.
module dei_min_tree #(
  parameter int N     = 8,
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [N*15-1:0]  in_sad,
  input  logic [N-1:0]     in_mask,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic             out_any,
  output logic [14:0]      out_sad,
  output logic [3:0]       out_index,
  output logic [TAG_W-1:0] out_tag
);

  localparam int LEVELS = (N > 1) ? $clog2(N) : 1;
  localparam int WIDTH  = 1 << LEVELS;

  logic [14:0]      node_sad   [LEVELS+1][WIDTH];
  logic [3:0]       node_index [LEVELS+1][WIDTH];
  logic             node_ok    [LEVELS+1][WIDTH];
  logic             node_valid [LEVELS+1];
  logic [TAG_W-1:0] node_tag   [LEVELS+1];

  // LEAVES
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      if (i < N) begin
        node_sad[0][i] = in_sad[15*i +: 15];
        node_ok[0][i]  = in_mask[i];
      end else begin
        node_sad[0][i] = '1;
        node_ok[0][i]  = 1'b0;
      end
      node_index[0][i] = 4'(i);
    end
    node_valid[0] = in_valid;
    node_tag[0]   = in_tag;
  end

  // LEVELS
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = WIDTH >> level;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        node_valid[level] <= 1'b0;
      end else begin
        node_valid[level] <= node_valid[level-1];
      end
    end

    always_ff @(posedge clk) begin
      if (node_valid[level-1]) begin
        node_tag[level] <= node_tag[level-1];
        for (int i = 0; i < COUNT; i++) begin
          if (node_ok[level-1][2*i] && (!node_ok[level-1][2*i+1] || node_sad[level-1][2*i] <= node_sad[level-1][2*i+1])) begin
            node_sad[level][i]   <= node_sad[level-1][2*i];
            node_index[level][i] <= node_index[level-1][2*i];
            node_ok[level][i]    <= 1'b1;
          end else begin
            node_sad[level][i]   <= node_sad[level-1][2*i+1];
            node_index[level][i] <= node_index[level-1][2*i+1];
            node_ok[level][i]    <= node_ok[level-1][2*i+1];
          end
        end
      end
    end
  end

  assign out_valid = node_valid[LEVELS];
  assign out_any   = node_ok[LEVELS][0];
  assign out_sad   = node_sad[LEVELS][0];
  assign out_index = node_index[LEVELS][0];
  assign out_tag   = node_tag[LEVELS];

endmodule
