`timescale 1ns/1ps

module index_bounds_bad_tb;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 20;        // past the reset synchronizer

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic tmr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic tmr_rst_n = 1'b0;

  always #0.625 clk = ~clk;

  initial begin
    #0.37;
    forever #5.0 tmr_clk = ~tmr_clk;
  end

  // DUT
  // Every input stays idle.
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [29:0]  scan_in = '0;
  wire  [29:0]  scan_out;
  logic         db_valid = 1'b0;
  wire          db_ready;
  logic         db_last = 1'b0;
  logic [63:0]  db_data = '0;
  wire          rr_valid;
  logic         rr_ready = 1'b0;
  wire  [63:0]  rr_addr;
  wire  [6:0]   rr_tag;
  wire          rr_len;
  logic         rd_valid = 1'b0;
  wire          rd_ready;
  logic [6:0]   rd_tag = '0;
  logic [255:0] rd_data = '0;
  wire          hw_valid;
  logic         hw_ready = 1'b0;
  wire  [63:0]  hw_addr;
  wire  [255:0] hw_data;
  wire          wqe_valid;
  logic         wqe_ready = 1'b0;
  wire          wqe_last;
  wire  [13:0]  wqe_qpn;
  wire  [23:0]  wqe_psn;
  wire  [255:0] wqe_data;
  logic         cmp_valid = 1'b0;
  wire          cmp_ready;
  logic [127:0] cmp_data = '0;

  qps dut (.*);

  // PLANTED INDEX
  // +plant=done_head forces the completion queue's head to 6 for one cycle,
  // +plant=write_entry the write buffer's entry select to 3, and +plant=none
  // nothing. The run passes by itself, so only the bound assertions can fail
  // it. The head is a register, so it is forced back to its own value before
  // the release, or it would keep the bad one.
  string plant = "";
  logic [2:0] head;

  initial begin
    if (!$value$plusargs("plant=%s", plant)) begin
      $fatal(1, "no +plant given");
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    tmr_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    case (plant)
      "done_head": begin
        head = dut.u_ctx_cache.done_head;
        force dut.u_ctx_cache.done_head = 3'd6;
        $display("planted done_head = 6 at %0t", $time);
        @(negedge clk);
        force dut.u_ctx_cache.done_head = head;
        release dut.u_ctx_cache.done_head;
      end
      "write_entry": begin
        force dut.u_cmp_engine.write_entry = 2'd3;
        $display("planted write_entry = 3 at %0t", $time);
        @(negedge clk);
        release dut.u_cmp_engine.write_entry;
      end
      "none": ;
      default: $fatal(1, "unknown plant %s", plant);
    endcase

    repeat (SETTLE_CYCLES) @(negedge clk);
    $display("planted run ended at %0t", $time);
    $display("BENCH PASS");
    $finish;
  end
endmodule
