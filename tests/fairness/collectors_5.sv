// Five collectors for the starvation runs

// Set the block's collector count and the testbench's together, as a second top
module fairness_collectors_5;
  defparam heathfield_tb.COLLECTORS = 5;
  defparam heathfield_tb.dut.COLLECTORS = 5;
endmodule
