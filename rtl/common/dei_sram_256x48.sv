// Single-port 256x48 SRAM with registered read data.
module dei_sram_256x48 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  input  logic [47:0] wmask,
  output logic [47:0] rdata
);

  logic [47:0] macro_rdata;

  // MACRO
  // Delay select high, BIST port idle
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (1'b1),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // READ DATA REGISTER
  // No logic sits between the macro output and this register, because the
  // clock-to-output of the macro leaves little of the period. A write is a
  // write-through, so the register changes after writes too. Its readers
  // take the word exactly two cycles after the read, which no later write
  // reaches, so the register needs no enable.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
