// Yildun-BTT activity dump

module yildun_btt_dump;

  timeunit 1ns;
  timeprecision 1ps;

  string dump_file;

  yildun_btt_tb bench ();

  // Dump the design under test
  // The file is named by +dump=PATH, so the bench itself writes nothing.
  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) begin
      $display("BENCH FAIL: no +dump=PATH given");
      $finish;
    end
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
