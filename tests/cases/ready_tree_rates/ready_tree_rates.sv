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
  reg         rt_set_valid = 1'b0;
  reg  [13:0] rt_set_qpn = 14'd0;
  reg         rt_clr_valid = 1'b0;
  reg  [13:0] rt_clr_qpn = 14'd0;
  reg         st_clr_valid = 1'b0;
  reg  [13:0] st_clr_qpn = 14'd0;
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
    .rt_set_valid (rt_set_valid),
    .rt_set_qpn   (rt_set_qpn),
    .rt_clr_valid (rt_clr_valid),
    .rt_clr_qpn   (rt_clr_qpn),
    .st_clr_valid (st_clr_valid),
    .st_clr_qpn   (st_clr_qpn),
    .pick_valid   (pick_valid),
    .pick_ready   (pick_ready),
    .pick_qpn     (pick_qpn)
  );

  // DOORBELL PATTERNS
  // 0 random over QPs 0 to 255, 1 QPs 0 to 255 in turn, 2 random over all
  // QPs, 3 random over 256 QPs in the even rows, 4 all QPs in turn, 5 the
  // even-row QPs in turn, 6 and 7 the 128 QPs 128 r + (r mod 64), each alone
  // in an even row, in turn and at random, 8 and 9 the same beside a QP in
  // each of those rows that keeps its bit, its picks returning no clear, 10
  // a mix over the 64 QPs of rows 0 to 7 with doorbells in 70% of cycles,
  // refill sets, staging clears and picks that keep their bit, 11 to 14
  // random over 256 QPs spread evenly over 16, 32, 64 and 128 even rows, 15
  // random over 128 QPs in 64 even rows (90%) and 128 in 64 odd rows, 16 the
  // QPs of 14 row by row. Even rows are held in leaf macro 0.
  int unsigned pattern;
  int unsigned seed;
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
      6: return 14'(128 * (count % 128) + count % 64);
      10: return mix_qpn();
      8, 9: begin
        pick = (count < 128 || pattern == 8) ? 8'(count % 128) : 8'($urandom_range(127));
        return 14'(128 * pick + ((pick % 64) ^ (count < 128 ? 1 : 0)));
      end
      7: begin
        pick = 8'($urandom_range(127));
        return 14'(128 * pick + pick % 64);
      end
      11, 12, 13, 14: return spread_qpn(8'($urandom_range(255)));
      15: begin
        pick = 8'($urandom_range(127));
        if ($urandom_range(99) < 90) begin
          return 14'(128 * pick[6:1] + (4 * pick[6:1] + pick[0]) % 64);
        end
        return 14'(128 * pick[6:1] + 64 + (4 * pick[6:1] + 2 + pick[0]) % 64);
      end
      16: return spread_qpn(8'((count % 128) * 2 + (count / 128) % 2));
      default: begin
        pick = 8'(count % 256);
        return {5'd0, pick[7:6], 1'b0, pick[5:0]};
      end
    endcase
  endfunction

  // SPREAD OVER EVEN ROWS
  // Pick p of pattern 11 to 14 goes to QP j = p mod per_row of row i.
  function automatic logic [13:0] spread_qpn(logic [7:0] pick);
    int unsigned per_row;
    int unsigned i;
    per_row = 256 >> (pattern == 16 ? 7 : pattern - 7);
    i = pick / per_row;
    return 14'(128 * i + (per_row * i + pick % per_row) % 64);
  endfunction

  // MIX
  // Two QPs in each of rows 0 to 31, so that rows empty often.
  function automatic logic [13:0] mix_qpn();
    logic [5:0] pick;
    pick = 6'($urandom_range(63));
    return {3'd0, pick[5:1], 5'd0, pick[0]};
  endfunction

  // QPS THAT KEEP THEIR BIT
  function automatic bit busy(logic [13:0] qpn);
    return (pattern == 8 || pattern == 9) && qpn[0] != qpn[7];
  endfunction

  // REFERENCE
  // A bit follows the last set or clear presented for it, and a set beats a
  // clear in the same cycle. The tree may keep a bit that the reference has
  // cleared, since a set still waiting beats a later clear, but a bit that
  // the reference holds must be picked.
  bit          reference [0:16383];
  int unsigned reference_count;
  int unsigned busy_held;

  function automatic void reference_write(logic [13:0] qpn, bit value);
    if (reference[qpn] != value) begin
      reference_count = value ? reference_count + 1 : reference_count - 1;
      if (busy(qpn)) begin
        busy_held = value ? busy_held + 1 : busy_held - 1;
      end
    end
    reference[qpn] = value;
  endfunction

  // LOOP
  // The context loop takes a pick every second cycle, and the pick meets
  // zero credit and returns as a clear three cycles later. A set from the
  // loop takes the place of a clear.
  logic        loop_valid [0:2];
  logic [13:0] loop_qpn [0:2];
  int unsigned cycle;
  int unsigned taken;
  int unsigned offered;
  int unsigned drained;
  int unsigned last_stage_clear;
  int unsigned busy_picked;
  bit          offering;
  bit          picked [0:16383];

  initial begin
    if (!$value$plusargs("pattern=%d", pattern)) begin
      pattern = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 7;
    end
    process::self().srandom(seed);
    for (int stage = 0; stage < 3; stage++) begin
      loop_valid[stage] = 1'b0;
    end
    sent = 0;
    taken = 0;
    offered = 0;
    drained = 0;
    reference_count = 0;
    busy_held = 0;
    busy_picked = 0;
    last_stage_clear = 0;
    offering = 1'b1;
    foreach (reference[qpn]) begin
      reference[qpn] = 1'b0;
      picked[qpn] = 1'b0;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (sweep_done);
    @(posedge clk);
    sqdb_valid <= 1'b1;
    sqdb_qpn <= next_qpn(0);

    for (cycle = 0; cycle < 200000; cycle++) begin
      @(posedge clk);

      // what the tree takes at this edge
      if (rt_clr_valid) begin
        reference_write(rt_clr_qpn, 1'b0);
      end
      if (st_clr_valid) begin
        reference_write(st_clr_qpn, 1'b0);
      end
      if (sqdb_valid & sqdb_ready) begin
        reference_write(sqdb_qpn, 1'b1);
      end
      if (rt_set_valid) begin
        reference_write(rt_set_qpn, 1'b1);
      end
      if (drained > 0 && pick_valid && pick_ready && busy(pick_qpn) && !picked[pick_qpn]) begin
        picked[pick_qpn] = 1'b1;
        busy_picked++;
      end

      // context loop
      rt_clr_valid <= loop_valid[2];
      rt_clr_qpn <= loop_qpn[2];
      rt_set_valid <= 1'b0;
      if (pattern == 10 && offering && !loop_valid[2] && $urandom_range(99) < 20) begin
        rt_set_valid <= 1'b1;
        rt_set_qpn <= mix_qpn();
      end
      loop_valid[2] = loop_valid[1];
      loop_qpn[2] = loop_qpn[1];
      loop_valid[1] = loop_valid[0];
      loop_qpn[1] = loop_qpn[0];
      loop_valid[0] = pick_valid & pick_ready & ~busy(pick_qpn) & ~(pattern == 10 && offering && $urandom_range(99) < 30);
      loop_qpn[0] = pick_qpn;
      pick_ready <= (cycle % 2 == 0);

      // staging clears, a rewind window apart
      st_clr_valid <= 1'b0;
      if (pattern == 10 && offering && cycle - last_stage_clear >= 8 && $urandom_range(99) < 10) begin
        st_clr_valid <= 1'b1;
        st_clr_qpn <= mix_qpn();
        last_stage_clear = cycle;
      end

      // doorbells
      if (sqdb_valid && cycle >= 4000 && offering) begin
        offered++;
      end
      if (sqdb_valid & sqdb_ready) begin
        if (cycle >= 4000 && offering) begin
          taken++;
        end
        sent++;
        sqdb_qpn <= next_qpn(sent);
      end
      if (cycle == 19999) begin
        offering = 1'b0;
      end
      if (sqdb_ready | ~sqdb_valid) begin
        sqdb_valid <= offering && (pattern != 10 || $urandom_range(99) < 70);
      end

      // drain, until every bit that the reference holds but those of the
      // QPs that keep theirs is picked and cleared, and those are picked
      if (!offering && reference_count == busy_held) begin
        drained++;
        if (drained == 2000) begin
          break;
        end
      end else begin
        drained = 0;
      end
    end

    $display("FIGURE pattern_%0d_doorbells_per_cycle %0.4f", pattern, real'(taken) / offered);
    if (drained < 2000) begin
      $display("FAIL pattern %0d: %0d bits held by the reference were not picked and cleared in %0d cycles", pattern, reference_count - busy_held, cycle);
    end else if (busy_picked != busy_held) begin
      $display("FAIL pattern %0d: %0d of the %0d bits kept were picked after the drain", pattern, busy_picked, busy_held);
    end else begin
      $display("PASS pattern %0d: %0d bits kept and picked, the rest picked and cleared, by cycle %0d", pattern, busy_held, cycle);
    end
    $finish;
  end

endmodule
