// UNKNOWN TRACKING
// Each signal fails once, at its first unknown or wrong cycle, and the
// summary gives how many cycles it stayed so.
int      checks = 0;
int      failures = 0;
int      bad_cycles [string];
realtime first_bad [string];
int      quiet_cycles [string];

task automatic record_bad(input string signal, input string message);
  if (!bad_cycles.exists(signal)) begin
    bad_cycles[signal] = 0;
    first_bad[signal] = $realtime;
    failures++;
    $error("%s %s at %0.3f ns", signal, message, $realtime);
  end
  bad_cycles[signal]++;
endtask

task automatic check_known(input string signal, input logic [255:0] value);
  checks++;
  if ($isunknown(value)) begin
    record_bad(signal, $sformatf("is unknown (%0h)", value));
  end
endtask

task automatic check_value(input string signal, input logic [255:0] value, input logic [255:0] expected);
  checks++;
  if (value !== expected) begin
    record_bad(signal, $sformatf("is %0h, not %0h", value, expected));
  end
endtask

// A payload field is checked while its valid is high. While the valid is
// low an unknown field is only counted for the summary.
task automatic check_payload(input string signal, input logic valid, input logic [255:0] value);
  if (valid === 1'b1) begin
    check_known(signal, value);
  end else if ($isunknown(value)) begin
    if (!quiet_cycles.exists(signal)) begin
      quiet_cycles[signal] = 0;
    end
    quiet_cycles[signal]++;
  end
endtask

// SUMMARY
task automatic finish_run(input string level, input int cycles);
  $display("xprop %s: %0d checks over %0d core cycles after reset, %0d signals failed", level, checks, cycles,
           failures);
  foreach (bad_cycles[signal]) begin
    $display("bad %s: %0d cycles from %0.3f ns", signal, bad_cycles[signal], first_bad[signal]);
  end
  foreach (quiet_cycles[signal]) begin
    $display("note %s: unknown while its valid is low in %0d cycles", signal, quiet_cycles[signal]);
  end
  if (failures != 0 || checks == 0) begin
    $display("FAIL xprop %s", level);
    $fatal(1, "unknown or wrong control outputs in %s", level);
  end
  $display("PASS xprop %s", level);
  $finish;
endtask
