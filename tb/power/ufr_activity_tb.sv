// Activity dump of a testbench run

`timescale 1ns/1ps

module ufr_activity_tb;

  ufr_tb bench ();

  // Dump the block between two times, and end the run there so that the
  // dump covers exactly that window
  string   dump_file;
  realtime dump_from = 0.0;
  realtime dump_to = 0.0;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from) || !$value$plusargs("dump_to_ns=%f", dump_to)) begin
        $error("dump_file needs dump_from_ns and dump_to_ns");
        $finish;
      end
      #(dump_from);
      $display("activity: dumping %s from %0.0f ns", dump_file, $realtime);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(dump_to - dump_from);
      $display("activity: dump ends at %0.0f ns", $realtime);
      $finish;
    end
  end

endmodule
