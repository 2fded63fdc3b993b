// Value dump of the testbench's chip over a time window, run as a second top beside the testbench.
`timescale 1ns/1ps

module power_window;
  string vcd_file;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("power_vcd=%s", vcd_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $error("+power_from_ns and +power_to_ns must bound the window");
        $finish;
      end
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, humahuaca_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $dumpoff;
      $display("POWER_WINDOW %0.3f %0.3f", from_ns, $realtime);
    end
  end

endmodule
