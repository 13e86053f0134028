`timescale 1ns / 1ps
// Dumps the block's nets over the measured window of the bench's workload
// run: the 2,500 cycles that follow 1,200 cycles of warm-up once the
// doorbell stream starts. It prints the window's bounds and the doorbells
// and WQEs counted in it, which power_estimate.py compares with the
// figures that the bench prints for the same window.
module power_window;
  string       vcd;
  int unsigned doorbells;
  int unsigned wqes;
  initial begin
    if (!$value$plusargs("power_vcd=%s", vcd))
      $fatal(1, "power_window: no +power_vcd");
    wait (qps_tb.db_stream);
    repeat (1200) @(posedge qps_tb.clk);
    doorbells = qps_tb.doorbells;
    wqes = qps_tb.wqe_count;
    $display("POWER_WINDOW begin_ns %0.3f", $realtime);
    $dumpfile(vcd);
    $dumpvars(0, qps_tb.dut);
    repeat (2500) @(posedge qps_tb.clk);
    $display("POWER_WINDOW end_ns %0.3f cycles 2500 doorbells %0d wqes %0d", $realtime,
             qps_tb.doorbells - doorbells, qps_tb.wqe_count - wqes);
    $dumpflush;
    $dumpoff;
  end
endmodule
