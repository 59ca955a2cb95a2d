// Reset synchronizer with asynchronous assertion and synchronous release.
module dei_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  // Test mode hands the reset pin straight to the logic so that the
  // scan flops see a controllable reset.
  assign rst_n_out = scan_mode ? rst_n : release_n;

endmodule
