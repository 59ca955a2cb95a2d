`timescale 1ns/1ps

module scan_chain_check #(
  parameter int    CHAIN = 0,
  parameter string CLOCK = "core_clk"
) (
  input  logic clk,
  input  logic scan_out,
  output logic scan_in,
  output logic done,
  output logic failed
);

  // CHAIN LIST
  // Length, clock and polarity of each chain come from the chain list as
  // plusargs; a chain that is not listed fails.
  int unsigned length;
  int unsigned inverted;
  int unsigned extra;
  string       clock;

  bit          pattern [$];
  bit          expected;
  int unsigned compared;
  int unsigned mismatches;
  int unsigned first_shift;
  logic        first_value;
  bit          first_expected;

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    failed = 1'b0;
    if (!$value$plusargs("scan_extra=%d", extra))
      extra = 256;

    if (!$value$plusargs($sformatf("scan_length%0d=%%d", CHAIN), length)
        || !$value$plusargs($sformatf("scan_clock%0d=%%s", CHAIN), clock)
        || !$value$plusargs($sformatf("scan_inverted%0d=%%d", CHAIN), inverted)) begin
      $display("FAIL chain %0d: missing from the chain list", CHAIN);
      failed = 1'b1;
    end else if (clock != CLOCK) begin
      $display("FAIL chain %0d: listed on %s, shifted here on %s", CHAIN, clock, CLOCK);
      failed = 1'b1;
    end else if (length == 0) begin
      $display("FAIL chain %0d: listed with no flops", CHAIN);
      failed = 1'b1;
    end else begin

      // SHIFT
      // The scan input changes on the falling edge. After k rising edges
      // the chain's last flop holds the bit that went in k - length edges
      // earlier, and it is read on the next falling edge.
      for (int unsigned cycle = 0; cycle < length + extra; cycle++) begin
        pattern.push_back(1'($urandom));
        scan_in = pattern[cycle];
        @(posedge clk);
        @(negedge clk);
        if (cycle + 1 >= length) begin
          expected = pattern[cycle + 1 - length] ^ inverted[0];
          compared++;
          if (scan_out !== expected) begin
            if (mismatches == 0) begin
              first_shift = cycle + 1;
              first_value = scan_out;
              first_expected = expected;
            end
            mismatches++;
          end
        end
      end

      // RESULT
      if (mismatches != 0) begin
        $display("FAIL chain %0d on %s, length %0d: %0d of %0d bits wrong, first after %0d shifts (%b for %b)",
                 CHAIN, CLOCK, length, mismatches, compared, first_shift, first_value, first_expected);
        failed = 1'b1;
      end else begin
        $display("PASS chain %0d on %s, length %0d: %0d bits", CHAIN, CLOCK, length, compared);
      end
    end
    done = 1'b1;
  end

endmodule
