// Activity of a testbench run on the netlist up to a given time, for the idle power ratio

module power_window;
  real stop_ns;
  string saif;

  initial begin
    if (!$value$plusargs("stop_ns=%f", stop_ns) || !$value$plusargs("saif=%s", saif))
      $fatal(1, "power_window needs +stop_ns and +saif");
    $dumpfile(saif);
    $dumpvars(0, jember_warp_tb.dut);
    #(stop_ns * 1ns);
    $finish;
  end
endmodule
