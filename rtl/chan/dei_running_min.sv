// Running minimum of the pass costs of one reference field.
module dei_running_min (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_any,
  input  logic [14:0]        in_sad,
  input  logic [3:0]         in_index,
  input  logic [11:0]        in_penalty,
  input  logic signed [7:0]  in_start,   // position of index 0
  input  logic signed [1:0]  in_vy,
  input  logic               in_first,   // first pass of the block
  input  logic               in_last,    // last pass of the block
  output logic               out_final,  // pulse: the block's minimum is settled
  output logic [15:0]        best_cost,
  output logic signed [7:0]  best_h,
  output logic signed [1:0]  best_vy
);

  // UPDATE
  // Add, compare and select form the whole loop, so this stage holds
  // nothing else. The position sum is off the loop.
  logic [15:0] cost;
  logic        take;

  assign cost = 16'(in_sad) + 16'(in_penalty);
  assign take = in_valid && in_any && (in_first || cost < best_cost);

  always_ff @(posedge clk) begin
    if (in_valid && in_first && !in_any) begin
      best_cost <= '1;
    end else if (take) begin
      best_cost <= cost;
    end
    if (take) begin
      best_h  <= in_start + $signed({4'd0, in_index});
      best_vy <= in_vy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_final <= 1'b0;
    end else begin
      out_final <= in_valid && in_last;
    end
  end

endmodule
