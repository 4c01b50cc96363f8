`timescale 1ns/1ps

package bench_report_pkg;

  int errors = 0;
  int error_limit = 40;
  bit finished = 1'b0;

  function automatic void bench_fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors >= error_limit && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void bench_note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string pick(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

endpackage
