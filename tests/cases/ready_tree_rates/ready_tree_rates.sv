// Doorbell rate of the ready tree alone while every pick clears its bit.
module ready_tree_rates;

  // CLOCK AND RESET
  reg clk = 1'b0;
  reg rst = 1'b1;

  always #1 clk = ~clk;

  // READY TREE
  wire        sweep_done;
  reg         sqdb_valid = 1'b0;
  wire        sqdb_ready;
  reg  [13:0] sqdb_qpn = 14'd0;
  reg         rt_clr_valid = 1'b0;
  reg  [13:0] rt_clr_qpn = 14'd0;
  wire        pick_valid;
  reg         pick_ready = 1'b0;
  wire [13:0] pick_qpn;

  qps_ready_tree u_ready_tree (
    .clk          (clk),
    .rst          (rst),
    .test_hold    (1'b0),
    .sweep_done   (sweep_done),
    .sqdb_valid   (sqdb_valid),
    .sqdb_ready   (sqdb_ready),
    .sqdb_qpn     (sqdb_qpn),
    .rt_set_valid (1'b0),
    .rt_set_qpn   (14'd0),
    .rt_clr_valid (rt_clr_valid),
    .rt_clr_qpn   (rt_clr_qpn),
    .st_clr_valid (1'b0),
    .st_clr_qpn   (14'd0),
    .pick_valid   (pick_valid),
    .pick_ready   (pick_ready),
    .pick_qpn     (pick_qpn)
  );

  // DOORBELL PATTERNS
  // 0 random over QPs 0 to 255, 1 QPs 0 to 255 in turn, 2 random over all
  // QPs, 3 random over 256 QPs in the even rows, 4 all QPs in turn, 5 the
  // even-row QPs in turn. Even rows are held in leaf macro 0.
  int unsigned pattern;
  int unsigned sent;

  function automatic logic [13:0] next_qpn(int unsigned count);
    logic [7:0] pick;
    case (pattern)
      0: return 14'($urandom_range(255));
      1: return 14'(count % 256);
      2: return 14'($urandom_range(16383));
      3: begin
        pick = 8'($urandom_range(255));
        return {5'd0, pick[7:6], 1'b0, pick[5:0]};
      end
      4: return 14'(count % 16384);
      default: begin
        pick = 8'(count % 256);
        return {5'd0, pick[7:6], 1'b0, pick[5:0]};
      end
    endcase
  endfunction

  // LOOP
  // The context loop takes a pick every second cycle, and the pick meets
  // zero credit and returns as a clear three cycles later.
  logic        loop_valid [0:2];
  logic [13:0] loop_qpn [0:2];
  int unsigned cycle;
  int unsigned taken;

  initial begin
    if (!$value$plusargs("pattern=%d", pattern)) begin
      pattern = 0;
    end
    process::self().srandom(7);
    for (int stage = 0; stage < 3; stage++) begin
      loop_valid[stage] = 1'b0;
    end
    sent = 0;
    taken = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (sweep_done);
    @(posedge clk);
    sqdb_valid <= 1'b1;
    sqdb_qpn <= next_qpn(0);

    for (cycle = 0; cycle < 20000; cycle++) begin
      @(posedge clk);
      rt_clr_valid <= loop_valid[2];
      rt_clr_qpn <= loop_qpn[2];
      loop_valid[2] = loop_valid[1];
      loop_qpn[2] = loop_qpn[1];
      loop_valid[1] = loop_valid[0];
      loop_qpn[1] = loop_qpn[0];
      loop_valid[0] = pick_valid & pick_ready;
      loop_qpn[0] = pick_qpn;
      pick_ready <= (cycle % 2 == 0);
      if (sqdb_valid & sqdb_ready) begin
        if (cycle >= 4000) begin
          taken++;
        end
        sent++;
        sqdb_qpn <= next_qpn(sent);
      end
    end

    $display("FIGURE pattern_%0d_doorbells_per_cycle %0.4f", pattern, taken / 16000.0);
    $finish;
  end

endmodule
