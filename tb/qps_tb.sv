`timescale 1ns/1ps

module qps_tb;
  import qps_ref_pkg::*;

  // ADDRESS MAP
  localparam bit [63:0] CTX_BASE    = 64'h0000_4a00_0010_0000;
  localparam bit [63:0] CQ_BASE     = 64'h0000_4b00_0020_0000;
  localparam bit [63:0] EQ_BASE     = 64'h0000_4c00_0030_0000;
  localparam bit [63:0] REPLY_BASE  = 64'h0000_4d00_0040_0000;
  localparam bit [63:0] SQ_AREA     = 64'h0000_6000_0000_0000;

  // Ports must stay closed for this many edges after rst_n rises.
  localparam int SWEEP_CYCLES = 256;
  // A reset pin is sampled by a synchronizer, so the ports may still take a
  // transfer on the first three edges at which rst_n is low.
  localparam int RESET_SYNC_EDGES = 3;

  // CLOCKS AND RESETS
  real  period_ns = 1.25;
  real  tmr_period_ns = 10.0;
  logic clk = 1'b0;
  logic tmr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic tmr_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The timer clock is offset so that its edges never meet those of clk.
  initial begin
    #0.37;
    forever #(tmr_period_ns / 2.0) tmr_clk = ~tmr_clk;
  end

  // clk cycles in one tmr_clk cycle, not always a whole number (9.09 at
  // 1.1 ns); every span of tmr_clk time counted in clk cycles uses it
  function automatic real clk_per_tmr();
    return tmr_period_ns / period_ns;
  endfunction

  // DUT
  logic         db_valid = 1'b0;
  wire          db_ready;
  logic         db_last = 1'b0;
  logic [63:0]  db_data = '0;
  wire          rr_valid;
  logic         rr_ready_q = 1'b0;
  wire          rr_ready;
  wire  [63:0]  rr_addr;
  wire  [6:0]   rr_tag;
  wire          rr_len;
  logic         rd_valid = 1'b0;
  wire          rd_ready;
  logic [6:0]   rd_tag = '0;
  logic [255:0] rd_data = '0;
  wire          hw_valid;
  logic         hw_ready_q = 1'b0;
  wire          hw_ready;
  wire  [63:0]  hw_addr;
  wire  [255:0] hw_data;
  wire          wqe_valid;
  logic         wqe_ready_q = 1'b0;
  wire          wqe_ready;
  wire          wqe_last;
  wire  [13:0]  wqe_qpn;
  wire  [23:0]  wqe_psn;
  wire  [255:0] wqe_data;
  logic         cmp_valid = 1'b0;
  wire          cmp_ready;
  logic [127:0] cmp_data = '0;
  wire  [29:0]  scan_out;

  // The host and the transmit engine share rst_n, so their readies fall with it.
  assign rr_ready = rr_ready_q & rst_n;
  assign hw_ready = hw_ready_q & rst_n;
  assign wqe_ready = wqe_ready_q & rst_n;

  qps dut (
    .clk       (clk),
    .tmr_clk   (tmr_clk),
    .rst_n     (rst_n),
    .tmr_rst_n (tmr_rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (30'd0),
    .scan_out  (scan_out),
    .db_valid  (db_valid),
    .db_ready  (db_ready),
    .db_last   (db_last),
    .db_data   (db_data),
    .rr_valid  (rr_valid),
    .rr_ready  (rr_ready),
    .rr_addr   (rr_addr),
    .rr_tag    (rr_tag),
    .rr_len    (rr_len),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_tag    (rd_tag),
    .rd_data   (rd_data),
    .hw_valid  (hw_valid),
    .hw_ready  (hw_ready),
    .hw_addr   (hw_addr),
    .hw_data   (hw_data),
    .wqe_valid (wqe_valid),
    .wqe_ready (wqe_ready),
    .wqe_last  (wqe_last),
    .wqe_qpn   (wqe_qpn),
    .wqe_psn   (wqe_psn),
    .wqe_data  (wqe_data),
    .cmp_valid (cmp_valid),
    .cmp_ready (cmp_ready),
    .cmp_data  (cmp_data)
  );

  // MODEL
  qps_memory memory;
  qps_ref    model;

  // NEIGHBOUR SETTINGS
  int unsigned rr_ready_pct = 100;
  int unsigned hw_ready_pct = 100;
  int unsigned hw_grants = 0;            // writes accepted while hw_ready_pct holds ready low
  bit          hw_alternate = 0;         // hw_ready high every other cycle
  int unsigned wqe_ready_pct = 100;
  int unsigned read_latency = 12;        // rr_ accept to first rd_ beat
  int unsigned read_jitter = 4;
  int unsigned read_reorder = 4;         // eligible reads the host chooses among
  int unsigned read_gap_pct = 0;         // idle cycle before a beat
  int unsigned db_gap_pct = 0;           // idle cycle before a doorbell or configuration beat
  int unsigned commit_min = 2;           // host write commit delay
  int unsigned commit_max = 40;
  bit          held_lines [bit [63:0]];  // reads of these lines wait until the run releases them
  bit          hold_sampled = 0;         // and return memory as it was at their accept
  bit          sampled_qps [int unsigned];  // reads of these SQs return memory as it was at their accept
  bit          sample_fills = 0;         // and so do context fills

  // TRAFFIC STATE
  typedef struct {
    bit [63:0] data;
    bit        last;
  } beat_t;

  typedef struct {
    int unsigned     tag;
    bit [63:0]       address;
    bit              len;
    longint unsigned ready;
    longint unsigned free_at;
    bit              held;
    bit              sampled;            // data taken when the read was accepted
    bit [255:0]      data0;
    bit [255:0]      data1;
  } read_t;

  beat_t           db_queue [$];
  bit [127:0]      cmp_queue [$];
  read_t           reads [$];
  bit              tag_busy [0:127];

  bit              db_stream = 0;        // SQ doorbells every cycle, round robin
  int unsigned     stream_qps [$];
  int unsigned     stream_next = 0;
  bit              cmp_stream = 0;
  int unsigned     cmp_period = 2;
  int unsigned     cmp_cqs [$];
  int unsigned     cmp_hot_pct = 0;      // share of records for the first CQ of cmp_cqs
  bit              cmp_rotate = 0;       // records for cmp_cqs in turn
  int unsigned     cmp_turn = 0;
  longint unsigned cmp_next = 0;
  bit              db_pattern = 0;       // SQ doorbells in even slots, an arm in every tenth
  int unsigned     db_phase = 0;
  int unsigned     arm_cqs [$];
  int unsigned     arm_turn = 0;
  bit              config_stream = 0;    // a READ_REG or QP_CREDIT every config_period cycles
  int unsigned     config_period = 40;
  longint unsigned config_next = 0;

  bit [15:0]       next_post [int unsigned];
  int unsigned     post_budget [int unsigned];
  int unsigned     credit_batch [int unsigned];   // issued WQEs whose credit goes back in one QP_CREDIT
  int unsigned     credit_owed [int unsigned];
  int unsigned     credit_queued [int unsigned];  // granted but not yet taken on db_
  int unsigned     arm_policy [int unsigned];
  localparam int   ARM_NONE = 0;
  localparam int   ARM_AFTER_CQE = 1;
  localparam int   ARM_AFTER_EQE = 2;

  // rd_ driver
  bit              serving = 0;
  read_t           serve;
  bit [255:0]      serve_beat1;
  bit              serve_second = 0;

  // wqe_ receiver
  bit              tx_half = 0;
  bit [13:0]       tx_qpn;
  bit [23:0]       tx_psn;
  bit [255:0]      tx_beat0;

  // db_ framing, for counting doorbells
  bit              db_in_packet = 0;
  bit              db_explicit = 0;       // the beat on db_ came from db_queue
  bit [63:0]       db_first;
  int unsigned     db_beats = 0;

  // counters
  int unsigned     doorbells = 0;
  int unsigned     rr_count = 0;
  int unsigned     wqe_count = 0;
  int unsigned     hw_count = 0;
  longint unsigned last_activity = 0;
  int unsigned     writeback_of [int unsigned];
  bit [255:0]      writeback_image [int unsigned];   // the last one of each QP
  int unsigned     fetches [int unsigned];   // WQE reads accepted on rr_, by QP
  int unsigned     fetches_at_issue [int unsigned];  // the same when the QP's last WQE left
  int unsigned     last_fetch_tag = 63;
  int unsigned     fetch_tag [int unsigned];  // of each QP's last WQE fetch
  bit [255:0]      reply_data [$];        // replies to READ_REG, in order
  longint unsigned reply_due [$];         // last beat of each packet owed a reply
  bit              reply_timed [$];       // whose command acts at once
  int unsigned     reply_latency_max = 0; // of those
  int unsigned     reply_wait_max = 0;    // of every packet
  longint unsigned last_reply_at = 0;
  int unsigned     db_valid_cycles = 0;
  int unsigned     db_fires = 0;
  int unsigned     cmp_fires = 0;
  longint unsigned cmp_first_fire = 0;
  longint unsigned cmp_last_fire = 0;

  // write-backs owed by fills into full sets of dirty contexts
  int unsigned     wb_sets [int unsigned];    // fills seen in each watched set
  longint unsigned wb_owed [int unsigned][$];
  int unsigned     wb_early [int unsigned];
  int unsigned     wb_delay_max = 0;
  longint unsigned last_writeback_at = 0;

  // reset tracking
  int unsigned     low_edges = 0;
  longint unsigned release_cycle = 0;
  bit              reset_seen = 0;
  bit              db_open = 0;
  bit              cmp_open = 0;
  bit              rd_open = 0;
  bit              checking = 0;
  bit              post_reset_db_set = 0;
  beat_t           post_reset_db;
  bit              post_reset_cmp_set = 0;
  bit [127:0]      post_reset_cmp;
  longint unsigned db_open_cycle = 0;
  longint unsigned first_db_cycle = 0;
  longint unsigned cmp_open_cycle = 0;
  longint unsigned first_cmp_cycle = 0;

  // order-free window of one CQ, held back from the model until resolved
  int              meet_cq = -1;
  bit [127:0]      meet_records [$];
  longint unsigned meet_record_at [$];
  bit [63:0]       meet_ops [$];          // arm beats and first beats of CQ_SETs
  bit [63:0]       meet_payloads [$];
  longint unsigned meet_op_at [$];
  longint unsigned meet_reply_at [$];     // of the held CQ_SETs, in order
  bit [63:0]       meet_first;
  bit              meet_second = 0;       // the next beat ends a held CQ_SET
  bit [63:0]       meet_addresses [$];    // held host writes
  bit [255:0]      meet_data [$];
  longint unsigned meet_write_at [$];
  longint unsigned meet_last_write = 0;

  // previous output values, for the hold rule
  bit              rr_hold = 0;
  bit [71:0]       rr_prev;
  bit              hw_hold = 0;
  bit [319:0]      hw_prev;
  bit              wqe_hold = 0;
  bit [295:0]      wqe_prev;

  string           test_name = "workload";
  bit              trace = 0;

  // COMMON TASKS
  function automatic bit [255:0] random256();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic bit chance(int unsigned percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // QP k of a set, spread over the QPN space
  function automatic int unsigned qp_in_set(int unsigned set, int unsigned k);
    return set + 64 * ((k * 37 + 11) % 256);
  endfunction

  // CQs in pairs c and c + 256 of both parities, over the whole CQN range
  function automatic int unsigned cq_pair(int unsigned k);
    return ((k / 2) * 75 + 3) % 256 + 256 * (k % 2);
  endfunction

  function automatic bit [63:0] sq_base(int unsigned qpn);
    return SQ_AREA + (64'(qpn) << 21);
  endfunction

  // Every SQ lies in the 2 MB window of its QP.
  function automatic int unsigned sq_owner(bit [63:0] address);
    return int'((address - SQ_AREA) >> 21);
  endfunction

  function automatic int unsigned fetch_count(int unsigned qpn);
    return fetches.exists(qpn) ? fetches[qpn] : 0;
  endfunction

  // DOORBELL AND CONFIGURATION BEATS
  function automatic void send_beat(bit [63:0] data, bit last);
    db_queue.push_back('{data, last});
  endfunction

  function automatic bit [63:0] config_header(int unsigned command, int unsigned index);
    bit [63:0] first = {$urandom, $urandom};
    first[63:60] = 4'h8;
    first[59:56] = command;
    first[15:0] = index;
    return first;
  endfunction

  function automatic void send_config(int unsigned command, int unsigned index, bit [63:0] payload);
    send_beat(config_header(command, index), 1'b0);
    send_beat(payload, 1'b1);
  endfunction

  function automatic bit [63:0] doorbell_beat(int unsigned qpn);
    bit [63:0] beat = {$urandom, $urandom};
    beat[63:60] = 4'h1;
    beat[13:0] = qpn;
    return beat;
  endfunction

  function automatic void ring(int unsigned qpn);
    send_beat(doorbell_beat(qpn), 1'b1);
  endfunction

  function automatic bit [63:0] arm_beat(int unsigned cqn, bit [15:0] ci, bit solicited);
    bit [63:0] beat = {$urandom, $urandom};
    beat[63:60] = 4'h2;
    beat[8:0] = cqn;
    beat[31:16] = ci;
    beat[32] = solicited;
    return beat;
  endfunction

  // The consumer index is what the host has seen of the CQ.
  function automatic void send_arm(int unsigned cqn, bit solicited);
    send_beat(arm_beat(cqn, model.cqs[cqn].observed_pi, solicited), 1'b1);
  endfunction

  function automatic void cq_set(int unsigned cqn, bit [15:0] pi, int unsigned eqn, bit enable);
    send_config(CMD_CQ_SET, cqn, {27'd0, enable, 4'(eqn), pi, pi});
  endfunction

  function automatic void eq_set(int unsigned eqn, bit [15:0] period, bit [15:0] pi, bit enable);
    send_config(CMD_EQ_SET, eqn, {31'd0, enable, pi, period});
  endfunction

  function automatic bit [127:0] completion_record(int unsigned cqn, bit solicited);
    bit [127:0] record = {$urandom, $urandom, $urandom, $urandom};
    record[24:16] = cqn;
    record[96] = solicited;
    return record;
  endfunction

  function automatic void send_completion(int unsigned cqn, bit solicited);
    cmp_queue.push_back(completion_record(cqn, solicited));
  endfunction

  // QUEUE PAIRS
  function automatic void setup_qp(int unsigned qpn, int unsigned log, int unsigned credit, bit [15:0] fetch,
                                   bit [23:0] psn, bit enable = 1'b1);
    bit [255:0] bits = random256();
    if (model.qps.exists(qpn))
      bench_fail($sformatf("bench set up QP %0d again, whose context the block may hold", qpn));
    model.load_qp(qpn, sq_base(qpn), log, fetch, psn, credit, enable, bits[129:0]);
    init_ring(qpn);
    next_post[qpn] = fetch;
    post_budget[qpn] = 0;
    credit_batch[qpn] = 0;
    credit_owed[qpn] = 0;
    credit_queued[qpn] = 0;
  endfunction

  // SEND CREDIT
  // A grant never lifts the QP's credit, less that of its issued WQEs, above
  // its SQ size. Returns the credit granted.
  function automatic int unsigned grant(int unsigned qpn, int unsigned amount);
    int unsigned room = model.credit_room(qpn);
    if (!credit_queued.exists(qpn))
      credit_queued[qpn] = 0;
    room = room > credit_queued[qpn] ? room - credit_queued[qpn] : 0;
    if (amount > room)
      amount = room;
    if (amount > 0) begin
      send_config(CMD_QP_CREDIT, qpn, 64'(amount));
      credit_queued[qpn] += amount;
    end
    return amount;
  endfunction

  // The host gives back the credit of every batch WQEs issued.
  function automatic void return_credit(int unsigned qpn, int unsigned batch);
    credit_batch[qpn] = batch;
    credit_owed[qpn] = 0;
  endfunction

  function automatic void credit_issued(int unsigned qpn);
    if (!credit_batch.exists(qpn) || credit_batch[qpn] == 0)
      return;
    credit_owed[qpn]++;
    if (credit_owed[qpn] >= credit_batch[qpn])
      credit_owed[qpn] -= grant(qpn, credit_owed[qpn]);
  endfunction

  // Every slot starts as not posted for the pass the fetch index is in,
  // because zeroed memory would read as posted on odd passes.
  function automatic void init_ring(int unsigned qpn);
    qps_qp q = model.qp(qpn);
    int unsigned size = 1 << q.log;
    bit [255:0] empty;
    for (int unsigned k = 0; k < size; k++) begin
      bit [15:0] index = q.fetch + 16'(k);
      empty = '0;
      empty[7] = !q.owner(index);
      memory.write(q.slot(index), empty);
      memory.write(q.slot(index) + 32, '0);
    end
  endfunction

  function automatic void post_next(int unsigned qpn);
    bit [255:0] beat0 = random256();
    beat0[63:32] = {2'b10, qpn[13:0], next_post[qpn]};
    model.post_wqe(qpn, next_post[qpn], beat0, random256());
    next_post[qpn]++;
  endfunction

  function automatic int unsigned ring_space(int unsigned qpn);
    qps_qp q = model.qp(qpn);
    bit [15:0] ahead = next_post[qpn] - q.fetch;
    int unsigned size = 1 << q.log;
    return ahead < size ? size - ahead : 0;
  endfunction

  // Posts up to count WQEs, as far as the ring has room.
  function automatic int unsigned post(int unsigned qpn, int unsigned count);
    int unsigned done = 0;
    while (done < count && ring_space(qpn) > 0) begin
      post_next(qpn);
      done++;
    end
    return done;
  endfunction

  function automatic void refill_ring(int unsigned qpn);
    int unsigned done;
    if (!post_budget.exists(qpn) || post_budget[qpn] == 0)
      return;
    done = post(qpn, post_budget[qpn]);
    post_budget[qpn] -= done;
  endfunction

  // RESET OF THE NEIGHBOURS
  // Outstanding reads, part-sent packets and part-received WQEs are dropped.
  // Valids on db_, cmp_ and rd_ are held with their payload until rst_n rises.
  function automatic void reset_neighbours();
    db_queue.delete();
    cmp_queue.delete();
    reads.delete();
    foreach (tag_busy[t])
      tag_busy[t] = 0;
    serving = 0;
    serve_second = 0;
    tx_half = 0;
    db_in_packet = 0;
    foreach (credit_queued[q])
      credit_queued[q] = 0;
    foreach (credit_owed[q])
      credit_owed[q] = 0;
    db_stream = 0;
    cmp_stream = 0;
    config_stream = 0;
    rr_hold = 0;
    hw_hold = 0;
    wqe_hold = 0;
    reply_data.delete();
    reply_due.delete();
    reply_timed.delete();
    db_pattern = 0;
  endfunction

  // Settings and counts as at the start of a simulation, before each run.
  function automatic void neighbour_defaults();
    rr_ready_pct = 100;
    hw_ready_pct = 100;
    hw_grants = 0;
    hw_alternate = 0;
    wqe_ready_pct = 100;
    read_latency = 12;
    read_jitter = 4;
    read_reorder = 4;
    read_gap_pct = 0;
    db_gap_pct = 0;
    commit_min = 2;
    commit_max = 40;
    held_lines.delete();
    hold_sampled = 0;
    sampled_qps.delete();
    sample_fills = 0;
    stream_qps.delete();
    stream_next = 0;
    cmp_stream = 0;
    cmp_period = 2;
    cmp_cqs.delete();
    cmp_hot_pct = 0;
    cmp_rotate = 0;
    cmp_turn = 0;
    cmp_next = 0;
    config_stream = 0;
    config_period = 40;
    config_next = 0;
    db_stream = 0;
    db_pattern = 0;
    db_phase = 0;
    arm_cqs.delete();
    arm_turn = 0;
    next_post.delete();
    post_budget.delete();
    credit_batch.delete();
    credit_owed.delete();
    credit_queued.delete();
    arm_policy.delete();
    doorbells = 0;
    rr_count = 0;
    wqe_count = 0;
    hw_count = 0;
    writeback_of.delete();
    writeback_image.delete();
    fetches.delete();
    fetches_at_issue.delete();
    last_fetch_tag = 63;
    fetch_tag.delete();
    reply_data.delete();
    reply_due.delete();
    reply_timed.delete();
    reply_latency_max = 0;
    reply_wait_max = 0;
    last_reply_at = 0;
    db_valid_cycles = 0;
    db_fires = 0;
    cmp_fires = 0;
    wb_sets.delete();
    wb_owed.delete();
    wb_early.delete();
    wb_delay_max = 0;
    last_writeback_at = 0;
    meet_clear();
    meet_cq = -1;
  endfunction

  // PER-CYCLE MODELS AND MONITORS
  always @(posedge clk) begin : neighbours
    bit db_fire;
    bit cmp_fire;
    bit rd_fire;
    bit rr_fire;
    bit hw_fire;
    bit wqe_fire;
    bit in_reset;
    bit quiet_outputs;
    beat_t beat;

    cycle++;
    memory.commit_due(cycle);

    db_fire = db_valid && db_ready === 1'b1;
    cmp_fire = cmp_valid && cmp_ready === 1'b1;
    rd_fire = rd_valid && rd_ready === 1'b1;
    rr_fire = rr_valid === 1'b1 && rr_ready;
    hw_fire = hw_valid === 1'b1 && hw_ready;
    wqe_fire = wqe_valid === 1'b1 && wqe_ready;

    // RESET WINDOW
    if (!rst_n) begin
      low_edges++;
      if (low_edges == 1) begin
        reset_neighbours();
        model.reset_clk();
        db_open = 0;
        cmp_open = 0;
        rd_open = 0;
      end
      if (low_edges > RESET_SYNC_EDGES)
        reset_seen = 1;
    end else if (low_edges > 0) begin
      low_edges = 0;
      release_cycle = cycle;
    end

    in_reset = !rst_n && low_edges > RESET_SYNC_EDGES;
    if (rst_n && reset_seen) begin
      if (!db_open && db_ready === 1'b1) begin
        db_open = 1;
        db_open_cycle = cycle;
        if (cycle - release_cycle < SWEEP_CYCLES)
          bench_fail($sformatf("db_ready rose %0d cycles after rst_n", cycle - release_cycle));
      end
      if (!cmp_open && cmp_ready === 1'b1) begin
        cmp_open = 1;
        cmp_open_cycle = cycle;
        if (cycle - release_cycle < SWEEP_CYCLES)
          bench_fail($sformatf("cmp_ready rose %0d cycles after rst_n", cycle - release_cycle));
      end
      if (!rd_open && rd_ready === 1'b1) begin
        rd_open = 1;
        if (cycle - release_cycle < SWEEP_CYCLES)
          bench_fail($sformatf("rd_ready rose %0d cycles after rst_n", cycle - release_cycle));
      end
      if (db_open && cmp_open && rd_open)
        checking = 1;
    end

    if (in_reset || (rst_n && reset_seen && !db_open))
      assert (db_ready === 1'b0 && !db_fire)
      else bench_fail("db_ready is not low while the clk domain is in reset or sweeping");
    if (in_reset || (rst_n && reset_seen && !cmp_open))
      assert (cmp_ready === 1'b0 && !cmp_fire)
      else bench_fail("cmp_ready is not low while the clk domain is in reset or sweeping");
    if (in_reset || (rst_n && reset_seen && !rd_open))
      assert (rd_ready === 1'b0 && !rd_fire)
      else bench_fail("rd_ready is not low while the clk domain is in reset or sweeping");
    quiet_outputs = in_reset || (rst_n && reset_seen && !(db_open && cmp_open && rd_open));
    if (quiet_outputs)
      assert (rr_valid === 1'b0 && hw_valid === 1'b0 && wqe_valid === 1'b0)
      else bench_fail("an output is valid while the clk domain is in reset or sweeping");

    if (!rst_n) begin
      rr_ready_q <= 1'b0;
      hw_ready_q <= 1'b0;
      wqe_ready_q <= 1'b0;
    end else if (low_edges == 0 && release_cycle == cycle) begin
      // first edge after release: held beats give way to fresh ones
      rd_valid <= 1'b0;
      if (post_reset_db_set) begin
        db_valid <= 1'b1;
        db_data <= post_reset_db.data;
        db_last <= post_reset_db.last;
        post_reset_db_set = 0;
        db_explicit = 1;
      end else begin
        db_valid <= 1'b0;
        db_explicit = 0;
      end
      if (post_reset_cmp_set) begin
        cmp_valid <= 1'b1;
        cmp_data <= post_reset_cmp;
        post_reset_cmp_set = 0;
      end else begin
        cmp_valid <= 1'b0;
      end
    end else begin
      if (trace)
        print_transfers(db_fire, cmp_fire, rd_fire, rr_fire, hw_fire, wqe_fire);
      if (checking)
        check_outputs(rr_fire, hw_fire, wqe_fire);
      if (db_fire || cmp_fire || rd_fire || rr_fire || hw_fire || wqe_fire)
        last_activity = cycle;

      // A fill of a QP must not be read while a write-back of that QP is
      // still offered on hw_, because the host would return the old image.
      if (rr_fire && rr_tag >= 64 && hw_valid === 1'b1 && hw_addr == rr_addr)
        bench_fail($sformatf("context fill at %0h read before the write-back to it was accepted on hw_", rr_addr));

      // DOORBELL STREAM
      if (db_valid)
        db_valid_cycles++;
      if (db_fire) begin
        db_fires++;
        if (first_db_cycle < db_open_cycle)
          first_db_cycle = cycle;
        if (!db_in_packet && db_last && (db_data[63:60] == 4'h1 || db_data[63:60] == 4'h2))
          doorbells++;
        if (!db_in_packet) begin
          db_first = db_data;
          db_beats = 0;
        end
        db_beats++;
        // Replies to register commands and refused packets are timed, since
        // those act at once. QP, CQ and EQ commands wait for their unit.
        if (db_last && !(db_beats == 1 && (db_first[63:60] == 4'h1 || db_first[63:60] == 4'h2))) begin
          reply_due.push_back(cycle);
          reply_timed.push_back(db_first[63:60] != 4'h8 || db_beats != 2 || db_first[59:56] <= CMD_READ_REG ||
                                db_first[59:56] > CMD_EQ_SET);
        end
        if (db_last && db_beats == 2 && db_first[63:60] == 4'h8 && db_first[59:56] == CMD_QP_CREDIT &&
            credit_queued.exists(db_first[15:0]))
          credit_queued[db_first[15:0]] -= credit_queued[db_first[15:0]] < db_data[15:0] ?
                                           credit_queued[db_first[15:0]] : db_data[15:0];
        db_in_packet = !db_last;
        if (!meet_takes_beat(db_data, db_last))
          model.db_beat(db_data, db_last);
      end
      if (!db_valid || db_fire) begin
        db_explicit = 0;
        if (db_queue.size() > 0 && chance(db_gap_pct)) begin
          db_valid <= 1'b0;
        end else if (db_queue.size() > 0) begin
          beat = db_queue.pop_front();
          db_valid <= 1'b1;
          db_data <= beat.data;
          db_last <= beat.last;
          db_explicit = 1;
        end else if (db_stream && stream_qps.size() > 0) begin
          db_valid <= 1'b1;
          stream_next = stream_next % stream_qps.size();
          db_data <= doorbell_beat(stream_qps[stream_next]);
          db_last <= 1'b1;
          stream_next = (stream_next + 1) % stream_qps.size();
        end else if (db_pattern) begin
          db_valid <= 1'b0;
          db_last <= 1'b1;
          if (db_phase % 2 == 0 && stream_qps.size() > 0) begin
            db_valid <= 1'b1;
            db_data <= doorbell_beat(stream_qps[stream_next % stream_qps.size()]);
            stream_next++;
          end else if (db_phase % 10 == 1 && arm_cqs.size() > 0) begin
            db_valid <= 1'b1;
            db_data <= arm_beat(arm_cqs[arm_turn % arm_cqs.size()],
                                model.cqs[arm_cqs[arm_turn % arm_cqs.size()]].observed_pi, 1'b0);
            arm_turn++;
          end
          db_phase++;
        end else begin
          db_valid <= 1'b0;
        end
      end
      if (config_stream && cycle >= config_next) begin
        config_next = cycle + config_period;
        if (chance(50)) begin
          send_config(CMD_READ_REG, $urandom_range(6, 0), 64'd0);
        end else if (stream_qps.size() == 0 || grant(stream_qps[$urandom_range(stream_qps.size() - 1, 0)], 1) == 0) begin
          send_config(CMD_READ_REG, $urandom_range(6, 0), 64'd0);
        end
      end

      // COMPLETION STREAM
      if (cmp_fire) begin
        if (first_cmp_cycle < cmp_open_cycle)
          first_cmp_cycle = cycle;
        if (cmp_fires == 0)
          cmp_first_fire = cycle;
        cmp_fires++;
        cmp_last_fire = cycle;
        if (meet_cq >= 0 && cmp_data[24:16] == meet_cq) begin
          meet_records.push_back(cmp_data);
          meet_record_at.push_back(cycle);
        end else begin
          model.completion(cmp_data);
        end
      end
      if (cmp_stream && cycle >= cmp_next && cmp_queue.size() < 2 && cmp_cqs.size() > 0) begin
        cmp_next = cycle + cmp_period;
        if (cmp_rotate)
          send_completion(cmp_cqs[cmp_turn++ % cmp_cqs.size()], chance(30));
        else if (chance(cmp_hot_pct))
          send_completion(cmp_cqs[0], chance(30));
        else
          send_completion(cmp_cqs[$urandom_range(cmp_cqs.size() - 1, 0)], chance(30));
      end
      if (!cmp_valid || cmp_fire) begin
        if (cmp_queue.size() > 0) begin
          cmp_valid <= 1'b1;
          cmp_data <= cmp_queue.pop_front();
        end else begin
          cmp_valid <= 1'b0;
        end
      end

      // HOST READS
      if (rr_fire)
        accept_read();
      if (rd_fire) begin
        if (serve.len && !serve_second) begin
          serve_second = 1;
        end else begin
          tag_busy[serve.tag] = 0;
          serving = 0;
        end
      end
      if (!rd_valid || rd_fire)
        drive_read();

      // HOST WRITES
      if (hw_fire) begin
        hw_count++;
        if (hw_grants > 0)
          hw_grants--;
        memory.post(hw_addr, hw_data, cycle + $urandom_range(commit_max, commit_min));
        if (hw_addr[4:0] != 0)
          bench_fail($sformatf("host write to %0h is not 32-byte aligned", hw_addr));
        if (!meet_takes_write(hw_addr, hw_data)) begin
          model.host_write(hw_addr, hw_data);
          host_reacts(model.last_kind);
        end
      end

      // WQE ISSUE
      if (wqe_fire)
        receive_wqe();

      rr_ready_q <= chance(rr_ready_pct);
      hw_ready_q <= hw_alternate ? !hw_ready_q : chance(hw_ready_pct) || hw_grants > 0;
      wqe_ready_q <= chance(wqe_ready_pct);
    end
  end

  function automatic void print_transfers(bit db_fire, bit cmp_fire, bit rd_fire, bit rr_fire, bit hw_fire,
                                          bit wqe_fire);
    if (db_fire)
      $display("%0d db  %h last %0d", cycle, db_data, db_last);
    if (cmp_fire)
      $display("%0d cmp %h", cycle, cmp_data);
    if (rr_fire)
      $display("%0d rr  tag %0d addr %h len %0d", cycle, rr_tag, rr_addr, rr_len);
    if (rd_fire)
      $display("%0d rd  tag %0d data %h", cycle, rd_tag, rd_data[127:0]);
    if (hw_fire)
      $display("%0d hw  addr %h data %h", cycle, hw_addr, hw_data[159:0]);
    if (wqe_fire)
      $display("%0d wqe qp %0d psn %h last %0d data %h", cycle, wqe_qpn, wqe_psn, wqe_last, wqe_data[63:0]);
  endfunction

  // Valid holds with its payload until the transfer, and nothing is unknown.
  function automatic void check_outputs(bit rr_fire, bit hw_fire, bit wqe_fire);
    bit [71:0] rr_now = {rr_addr, rr_tag, rr_len};
    bit [319:0] hw_now = {hw_addr, hw_data};
    bit [294:0] wqe_now = {wqe_last, wqe_qpn, wqe_psn, wqe_data};
    if ($isunknown({db_ready, rd_ready, cmp_ready, rr_valid, hw_valid, wqe_valid}))
      bench_fail("a valid or ready output is unknown");
    if (rd_open && rd_ready !== 1'b1)
      bench_fail("rd_ready fell outside reset, so a read was issued without room for its data");
    if (rr_valid === 1'b1 && $isunknown({rr_addr, rr_tag, rr_len}))
      bench_fail("rr_ payload is unknown while valid");
    if (hw_valid === 1'b1 && $isunknown({hw_addr, hw_data}))
      bench_fail("hw_ payload is unknown while valid");
    if (wqe_valid === 1'b1 && $isunknown({wqe_last, wqe_qpn, wqe_psn, wqe_data}))
      bench_fail("wqe_ payload is unknown while valid");
    if (rr_hold && (rr_valid !== 1'b1 || rr_now != rr_prev))
      bench_fail("rr_valid fell or its payload changed before the transfer");
    if (hw_hold && (hw_valid !== 1'b1 || hw_now != hw_prev))
      bench_fail("hw_valid fell or its payload changed before the transfer");
    if (wqe_hold && (wqe_valid !== 1'b1 || wqe_now != wqe_prev))
      bench_fail("wqe_valid fell or its payload changed before the transfer");
    rr_hold = rr_valid === 1'b1 && !rr_fire;
    rr_prev = rr_now;
    hw_hold = hw_valid === 1'b1 && !hw_fire;
    hw_prev = hw_now;
    wqe_hold = wqe_valid === 1'b1 && !wqe_fire;
    wqe_prev = wqe_now;
  endfunction

  // A read waits for the round trip and for every earlier accepted write to
  // its lines, then returns the memory as it stands.
  function automatic void accept_read();
    read_t read;
    longint unsigned free_at;
    rr_count++;
    if (rr_tag < 64) begin
      if (rr_len !== 1'b1 || rr_addr[5:0] != 0)
        bench_fail($sformatf("WQE fetch tag %0d at %0h with rr_len %0d", rr_tag, rr_addr, rr_len));
    end else begin
      if (rr_len !== 1'b0 || rr_addr[4:0] != 0 || rr_addr < model.regs[REG_CTX_BASE] ||
          rr_addr - model.regs[REG_CTX_BASE] >= 64'd16384 * 32)
        bench_fail($sformatf("context fill tag %0d at %0h with rr_len %0d", rr_tag, rr_addr, rr_len));
    end
    if (tag_busy[rr_tag])
      bench_fail($sformatf("read tag %0d reused while outstanding", rr_tag));
    if (rr_tag < 64) begin
      last_fetch_tag = rr_tag;
      if (!fetches.exists(sq_owner(rr_addr)))
        fetches[sq_owner(rr_addr)] = 0;
      fetches[sq_owner(rr_addr)]++;
      fetch_tag[sq_owner(rr_addr)] = rr_tag;
    end
    tag_busy[rr_tag] = 1;
    free_at = memory.pending_until(rr_addr);
    if (rr_len && memory.pending_until(rr_addr + 32) > free_at)
      free_at = memory.pending_until(rr_addr + 32);
    read.tag = rr_tag;
    read.address = rr_addr;
    read.len = rr_len;
    read.ready = cycle + read_latency + $urandom_range(read_jitter, 0);
    read.free_at = free_at;
    read.held = held_lines.exists(rr_addr);
    read.sampled = (read.held && hold_sampled) || (rr_tag < 64 && sampled_qps.exists(sq_owner(rr_addr))) ||
                   (rr_tag >= 64 && sample_fills);
    if (rr_tag >= 64)
      watch_fill(int'((rr_addr - model.regs[REG_CTX_BASE]) >> 5) % 64);
    read.data0 = memory.read_latest(rr_addr);
    read.data1 = memory.read_latest(rr_addr + 32);
    reads.push_back(read);
  endfunction

  function automatic bit read_eligible(read_t read);
    if (read.held)
      return 0;
    return cycle + 1 >= read.ready && cycle >= read.free_at;
  endfunction

  function automatic void drive_read();
    int candidates [$];
    int pick;
    if (serving && serve_second) begin
      if (chance(read_gap_pct)) begin
        rd_valid <= 1'b0;
      end else begin
        rd_valid <= 1'b1;
        rd_tag <= serve.tag;
        rd_data <= serve_beat1;
      end
      return;
    end
    rd_valid <= 1'b0;
    if (serving || chance(read_gap_pct))
      return;
    foreach (reads[i])
      if (candidates.size() < read_reorder && read_eligible(reads[i]))
        candidates.push_back(i);
    if (candidates.size() == 0)
      return;
    pick = candidates[$urandom_range(candidates.size() - 1, 0)];
    serve = reads[pick];
    reads.delete(pick);
    serving = 1;
    serve_second = 0;
    serve_beat1 = serve.sampled ? serve.data1 : memory.read(serve.address + 32);
    rd_valid <= 1'b1;
    rd_tag <= serve.tag;
    rd_data <= serve.sampled ? serve.data0 : memory.read(serve.address);
  endfunction

  // The host's reaction to what it sees written: more arms and its own counts.
  function automatic void host_reacts(write_kind_t kind);
    int unsigned cqn;
    case (kind)
      KIND_REPLY: begin
        if (model.last_reply.command == CMD_READ_REG && model.last_reply.status == STATUS_OK)
          reply_data.push_back(model.last_data);
        // The decoder takes one packet at a time, so a packet is timed from
        // its last beat or from the reply before it, whichever is later.
        if (reply_due.size() > 0) begin
          if (reply_due[0] < last_reply_at)
            reply_due[0] = last_reply_at;
          if (reply_timed[0] && cycle - reply_due[0] > reply_latency_max)
            reply_latency_max = int'(cycle - reply_due[0]);
          if (cycle - reply_due[0] > reply_wait_max)
            reply_wait_max = int'(cycle - reply_due[0]);
          void'(reply_due.pop_front());
          void'(reply_timed.pop_front());
        end
        last_reply_at = cycle;
      end
      KIND_CQE: begin
        cqn = model.last_index;
        if (arm_policy.exists(cqn) && arm_policy[cqn] == ARM_AFTER_CQE)
          send_arm(cqn, 1'b0);
      end
      KIND_EQE: begin
        cqn = model.last_data[8:0];
        if (arm_policy.exists(cqn) && arm_policy[cqn] == ARM_AFTER_EQE)
          send_arm(cqn, 1'b0);
      end
      KIND_WRITEBACK: begin
        if (!writeback_of.exists(model.last_index))
          writeback_of[model.last_index] = 0;
        writeback_of[model.last_index]++;
        writeback_image[model.last_index] = model.last_data;
        watch_writeback(model.last_index % 64);
      end
      default: ;
    endcase
  endfunction

  // In a watched set that started empty, every fill after the first four
  // evicts a dirty context, so one write-back of that set is owed.
  function automatic void watch_fill(int unsigned set);
    if (!wb_sets.exists(set))
      return;
    wb_sets[set]++;
    if (wb_sets[set] <= 4)
      return;
    if (wb_early[set] > 0)
      wb_early[set]--;
    else
      wb_owed[set].push_back(cycle);
  endfunction

  // Write-backs leave in the order they were taken, so each one is timed
  // from its fill read or from the write-back before it, whichever is later.
  function automatic void watch_writeback(int unsigned set);
    longint unsigned from = last_writeback_at;
    last_writeback_at = cycle;
    if (!wb_sets.exists(set))
      return;
    if (wb_owed[set].size() == 0) begin
      wb_early[set]++;
      return;
    end
    if (wb_owed[set][0] > from)
      from = wb_owed[set][0];
    if (cycle - from > wb_delay_max)
      wb_delay_max = int'(cycle - from);
    void'(wb_owed[set].pop_front());
  endfunction

  function automatic void receive_wqe();
    if (!tx_half) begin
      if (wqe_last)
        bench_fail($sformatf("WQE of QP %0d begins with wqe_last high", wqe_qpn));
      tx_half = 1;
      tx_qpn = wqe_qpn;
      tx_psn = wqe_psn;
      tx_beat0 = wqe_data;
      return;
    end
    tx_half = 0;
    if (!wqe_last)
      bench_fail($sformatf("second beat of a WQE of QP %0d without wqe_last", tx_qpn));
    if (wqe_qpn != tx_qpn || wqe_psn != tx_psn)
      bench_fail($sformatf("WQE beats disagree: QP %0d PSN %0h, then QP %0d PSN %0h", tx_qpn, tx_psn, wqe_qpn,
                           wqe_psn));
    model.wqe(tx_qpn, tx_psn, tx_beat0, wqe_data);
    fetches_at_issue[tx_qpn] = fetch_count(tx_qpn);
    wqe_count++;
    refill_ring(tx_qpn);
    credit_issued(tx_qpn);
  endfunction

  // SEQUENCING
  task automatic step(int unsigned cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_open();
    int unsigned waited = 0;
    while (!(db_open && cmp_open && rd_open)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        bench_fail("ports never opened after reset");
        finish();
      end
    end
  endtask

  task automatic wait_db_idle();
    int unsigned waited = 0;
    while (db_queue.size() > 0 || (db_valid && db_explicit)) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        bench_fail("db_ stream stopped");
        finish();
      end
    end
  endtask

  // Waits for the replies to every packet sent so far. Credit that the host
  // gives back meanwhile may add packets, whose replies are not awaited.
  task automatic wait_replies();
    int unsigned waited = 0;
    int unsigned target;
    wait_db_idle();
    target = model.replies_seen + model.replies.size();
    while (model.replies_seen < target && model.replies.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        bench_fail($sformatf("reply %0d never written", model.replies_seen));
        finish();
      end
    end
  endtask

  task automatic read_reg(int unsigned index, output bit [63:0] value);
    int unsigned position;
    wait_replies();
    position = reply_data.size();
    send_config(CMD_READ_REG, index, 64'd0);
    wait_replies();
    value = reply_data[position][127:64];
  endtask

  // STATUS bit 0 comes back once the timer domain holds every period. It is
  // read every five tmr_clk cycles.
  task automatic wait_timer_ready();
    bit [63:0] status;
    for (int i = 0; i < 100; i++) begin
      read_reg(REG_STATUS, status);
      if (status[0])
        return;
      step(int'($ceil(5 * clk_per_tmr())));
    end
    bench_fail("STATUS bit 0 never rose");
  endtask

  task automatic wait_events(int unsigned eqn, int unsigned count, int unsigned limit,
                             output longint unsigned at);
    int unsigned waited = 0;
    while (model.eqs[eqn].observed < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("EQ %0d wrote %0d EQEs within %0d cycles, expected %0d", eqn,
                             model.eqs[eqn].observed, limit, count));
        break;
      end
    end
    at = cycle;
  endtask

  task automatic wait_cqes(int unsigned cqn, int unsigned count, int unsigned limit);
    int unsigned waited = 0;
    while (model.cqs[cqn].observed < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("CQ %0d wrote %0d CQEs within %0d cycles, expected %0d", cqn,
                             model.cqs[cqn].observed, limit, count));
        break;
      end
    end
  endtask

  task automatic wait_issued(int unsigned qpn, int unsigned count, int unsigned limit);
    int unsigned waited = 0;
    while (model.qp(qpn).issued < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("QP %0d issued %0d WQEs within %0d cycles, expected %0d", qpn,
                             model.qp(qpn).issued, limit, count));
        break;
      end
    end
  endtask

  function automatic void stop_traffic();
    db_stream = 0;
    db_pattern = 0;
    cmp_stream = 0;
    config_stream = 0;
    foreach (post_budget[q])
      post_budget[q] = 0;
  endfunction

  // Runs until nothing moves, then every expectation must have been met.
  task automatic drain(int unsigned limit = 30000);
    int unsigned waited = 0;
    stop_traffic();
    wait_db_idle();
    while (cycle - last_activity < 300 || db_valid || cmp_valid || cmp_queue.size() > 0 || reads.size() > 0 ||
           serving) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail("traffic never drained");
        break;
      end
    end
    model.final_check();
    if (tx_half)
      bench_fail("a WQE stopped after its first beat");
  endtask

  function automatic void ring_all(int unsigned qpns [$]);
    foreach (qpns[i])
      ring(qpns[i]);
  endfunction

  // STANDARD SET-UP
  // REPLY_LOG goes first, while the reply count is 0, so that its own reply
  // lands at REPLY_BASE under the old and the new log alike.
  task automatic setup_registers(int unsigned cq_log = 4, int unsigned eq_log = 4);
    send_config(CMD_WRITE_REG, REG_REPLY_LOG, 64'd4);
    send_config(CMD_WRITE_REG, REG_CTX_BASE, CTX_BASE);
    send_config(CMD_WRITE_REG, REG_CQ_BASE, CQ_BASE);
    send_config(CMD_WRITE_REG, REG_CQ_LOG, cq_log);
    send_config(CMD_WRITE_REG, REG_EQ_BASE, EQ_BASE);
    send_config(CMD_WRITE_REG, REG_EQ_LOG, eq_log);
    wait_replies();
  endtask

  task automatic start_bench();
    rst_n = 1'b0;
    tmr_rst_n = 1'b0;
    step(20);
    #0.3;
    rst_n = 1'b1;
    tmr_rst_n = 1'b1;
    wait_open();
    step(4);
  endtask

  task automatic finish();
    if (checking)
      $display("FIGURE cycles %0d", cycle);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in %s", fail_count, test_name);
    $finish;
  endtask

  function automatic real rate(int unsigned count, longint unsigned cycles);
    return real'(count) / real'(cycles);
  endfunction

  // RUN: WORKLOAD
  task automatic run_workload();
    int unsigned qpns [$];
    longint unsigned start;
    int unsigned doorbells_start;
    int unsigned wqes_start;
    int unsigned cqes_start;
    real doorbell_rate;
    real wqe_rate;
    real cqe_rate;

    setup_registers();
    for (int e = 0; e < 16; e++)
      eq_set(e, 16'd0, $urandom, 1'b1);
    cmp_cqs.push_back(6);
    for (int c = 0; c < 32; c++) begin
      cq_set(c, $urandom, c % 16, 1'b1);
      if (c != 6)
        cmp_cqs.push_back(c);
    end
    wait_replies();

    // 32 credits last each QP the whole run at 0.5 WQEs a cycle
    for (int i = 0; i < 128; i++) begin
      int unsigned qpn = qp_in_set(i % 64, i / 64);
      setup_qp(qpn, 5, 32, $urandom, $urandom);
      void'(post(qpn, 16));
      post_budget[qpn] = 100000;
      qpns.push_back(qpn);
    end
    stream_qps = qpns;
    for (int c = 0; c < 8; c++) begin
      arm_policy[c] = ARM_AFTER_EQE;
      send_arm(c, 1'b0);
    end
    // half of the records go to CQ 6, whose state stays cached, the rest miss
    cmp_period = 2;
    cmp_hot_pct = 50;
    cmp_stream = 1;
    db_stream = 1;

    step(1200);
    start = cycle;
    doorbells_start = doorbells;
    wqes_start = wqe_count;
    cqes_start = model.cqes;
    step(2500);
    doorbell_rate = rate(doorbells - doorbells_start, cycle - start);
    wqe_rate = rate(wqe_count - wqes_start, cycle - start);
    cqe_rate = rate(model.cqes - cqes_start, cycle - start);
    $display("FIGURE doorbells_per_cycle %0.4f", doorbell_rate);
    $display("FIGURE wqes_per_cycle %0.4f", wqe_rate);
    $display("FIGURE cqes_per_cycle %0.4f", cqe_rate);
    $display("workload: %0d EQEs, closest EQEs of one EQ %0d cycles apart", model.eqes, model.eqe_spacing_min);

    stop_traffic();
    foreach (arm_policy[c])
      arm_policy[c] = ARM_NONE;
    ring_all(qpns);
    drain();
    if (doorbell_rate < 0.99)
      bench_fail($sformatf("%0.4f doorbells per cycle, the specification asks for 1", doorbell_rate));
    if (wqe_rate < 0.495)
      bench_fail($sformatf("%0.4f WQEs per cycle, the specification asks for 0.5", wqe_rate));
    if (cqe_rate < 0.495)
      bench_fail($sformatf("%0.4f CQEs per cycle, the specification asks for 0.5", cqe_rate));
  endtask

  // RUN: LATENCY
  task automatic run_latency();
    setup_registers();
    for (int k = 0; k < 40; k++)
      cq_set(cq_pair(k), $urandom, 0, 1'b1);
    wait_replies();
    step(50);

    // one CQ again and again, then forty in turn
    for (int i = 0; i < 64; i++) begin
      send_completion(cq_pair(i < 24 ? 5 : (i * 7) % 40), chance(50));
      step(20);
    end
    drain();
    $display("FIGURE cqe_latency_cycles %0d", model.cqe_latency_max);
    if (model.cqe_latency_max > 5)
      bench_fail($sformatf("CQE %0d cycles after its completion record, the specification allows 5",
                           model.cqe_latency_max));
  endtask

  // RUN: MISSES
  task automatic run_misses();
    int unsigned qpns [$];
    longint unsigned start;
    int unsigned wqes_start;
    real wqe_rate;

    read_latency = 10;
    read_jitter = 0;
    read_reorder = 3;
    setup_registers();
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 64; s++) begin
        int unsigned qpn = qp_in_set(s, k);
        setup_qp(qpn, 3, 8, $urandom, $urandom);
        void'(post(qpn, 8));
        post_budget[qpn] = 100000;
        qpns.push_back(qpn);
      end
    stream_qps = qpns;
    db_stream = 1;

    step(800);
    start = cycle;
    wqes_start = wqe_count;
    step(3000);
    wqe_rate = rate(wqe_count - wqes_start, cycle - start);
    $display("FIGURE wqes_per_cycle_miss %0.4f", wqe_rate);
    $display("misses: %0d write-backs, %0d reads", model.writebacks, rr_count);

    stop_traffic();
    ring_all(qpns);
    drain();
    if (model.writebacks == 0)
      bench_fail("no context was written back");
    if (wqe_rate < 0.24)
      bench_fail($sformatf("%0.4f WQEs per cycle with every pick missing, below the bound at four lock slots",
                           wqe_rate));
  endtask

  // RUN: BACKPRESSURE
  task automatic run_backpressure();
    int unsigned qpns [$];
    int unsigned replies_before;

    rr_ready_pct = 60;
    hw_ready_pct = 50;
    wqe_ready_pct = 50;
    read_latency = 8;
    read_jitter = 8;
    read_reorder = 6;
    read_gap_pct = 20;
    setup_registers();
    for (int e = 0; e < 16; e++)
      eq_set(e, 16'd0, $urandom, 1'b1);
    for (int k = 0; k < 16; k++) begin
      cq_set(cq_pair(k), $urandom, k, 1'b1);
      cmp_cqs.push_back(cq_pair(k));
      arm_policy[cq_pair(k)] = ARM_AFTER_CQE;
    end
    wait_replies();
    foreach (cmp_cqs[k])
      send_arm(cmp_cqs[k], 1'b0);

    // six QPs in each of eight sets keep evicting dirty contexts
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 6; k++)
        qpns.push_back(qp_in_set(s, k));
    for (int s = 8; s < 64; s++)
      qpns.push_back(qp_in_set(s, 0));
    foreach (qpns[i]) begin
      setup_qp(qpns[i], 5, 32, $urandom, $urandom);
      void'(post(qpns[i], 16));
      post_budget[qpns[i]] = 100000;
      return_credit(qpns[i], 16);
    end
    stream_qps = qpns;
    replies_before = model.replies_seen;
    cmp_period = 3;
    cmp_stream = 1;
    db_stream = 1;
    config_period = 40;
    config_stream = 1;

    step(4000);
    stop_traffic();
    foreach (arm_policy[c])
      arm_policy[c] = ARM_NONE;
    ring_all(qpns);
    drain(60000);
    $display("backpressure: %0d replies, %0d write-backs, %0d CQEs, %0d EQEs, %0d WQEs",
             model.replies_seen - replies_before, model.writebacks, model.cqes, model.eqes, wqe_count);
    if (model.writebacks < 20)
      bench_fail($sformatf("only %0d context write-backs under backpressure", model.writebacks));
    if (model.replies_seen - replies_before < 50)
      bench_fail($sformatf("only %0d replies under backpressure", model.replies_seen - replies_before));
    if (model.eqes < 200)
      bench_fail($sformatf("only %0d EQEs under backpressure", model.eqes));
  endtask

  // RUN: CONFIG
  // Twelve doorbells and the packet ahead of them take 14 beats; the rest
  // allows for sets that wait for a clear on the leaf write port.
  localparam int PASS_CYCLES = 60;

  task automatic run_config();
    bit [63:0] value;
    int unsigned framing_qp;
    int unsigned storm_qp;
    int unsigned qp_a;
    int unsigned qp_b;
    int unsigned qp_c;
    int unsigned qp_d;
    int unsigned qp_e;
    int unsigned qp_f;
    int unsigned qp_g;
    int unsigned others [$];
    longint unsigned at;

    setup_registers(1, 1);

    // registers
    send_config(CMD_WRITE_REG, REG_REPLY_BASE, REPLY_BASE);
    for (int r = 0; r < 8; r++)
      read_reg(r, value);
    send_config(CMD_WRITE_REG, REG_CQ_LOG, 64'd3);
    send_config(CMD_READ_REG, REG_CQ_LOG, 64'd0);
    send_config(CMD_WRITE_REG, REG_CQ_LOG, 64'd1);
    send_config(CMD_WRITE_REG, REG_REPLY_LOG, 64'd2);
    send_config(CMD_WRITE_REG, REG_STATUS, random64());
    send_config(CMD_READ_REG, REG_STATUS, 64'd0);
    wait_replies();

    // bad commands and indices
    for (int command = 7; command < 16; command++)
      send_config(command, $urandom_range(7, 0), random64());
    send_config(CMD_WRITE_REG, 8, random64());
    send_config(CMD_WRITE_REG, 16'hffff, random64());
    send_config(CMD_READ_REG, 8, 64'd0);
    send_config(CMD_READ_REG, 300, 64'd0);
    send_config(CMD_QP_SET_SQ, 16384, random64());
    send_config(CMD_QP_SET_STATE, 16'hffff, random64());
    send_config(CMD_QP_CREDIT, 20000, 64'd5);
    send_config(CMD_CQ_SET, 512, random64());
    send_config(CMD_CQ_SET, 16'hffff, random64());
    send_config(CMD_EQ_SET, 16, random64());
    send_config(CMD_EQ_SET, 300, random64());
    wait_replies();

    // framing errors; the doorbell of two beats must not start its QP
    framing_qp = qp_in_set(50, 0);
    setup_qp(framing_qp, 3, 8, $urandom, $urandom);
    void'(post(framing_qp, 4));
    eq_set(1, 16'd0, 16'd0, 1'b1);
    cq_set(9, 16'd7, 1, 1'b1);
    wait_replies();
    send_completion(9, 1'b0);
    wait_cqes(9, 1, 200);
    send_beat(doorbell_beat(framing_qp), 1'b0);
    send_beat(doorbell_beat(framing_qp), 1'b1);
    send_beat(arm_beat(9, 16'd7, 1'b0), 1'b0);
    send_beat(random64(), 1'b1);
    send_beat(config_header(CMD_READ_REG, 0), 1'b1);
    send_beat(config_header(CMD_WRITE_REG, REG_CQ_BASE), 1'b0);
    send_beat(64'd0, 1'b0);
    send_beat(64'd0, 1'b1);
    send_beat({4'h0, 60'(random256())}, 1'b1);
    send_beat({4'h3, 60'(random256())}, 1'b0);
    send_beat(random64(), 1'b1);
    send_beat({4'hf, 60'(random256())}, 1'b1);
    send_beat({4'h9, 60'(random256())}, 1'b0);
    send_beat(random64(), 1'b0);
    send_beat(random64(), 1'b1);
    send_config(CMD_READ_REG, REG_STATUS, 64'd0);
    wait_replies();
    step(300);
    if (model.qp(framing_qp).issued != 0)
      bench_fail("a doorbell of two beats started its QP");
    ring(framing_qp);
    wait_issued(framing_qp, 4, 2000);

    // FRAMING STORM
    // Packets of every type, well formed or of the wrong length, back to
    // back or with gaps, while the decoder is still busy with earlier ones.
    // The model predicts every reply, the QP must issue what its doorbells
    // ask for, and every arm behind the producer index must raise its event.
    storm_qp = qp_in_set(55, 0);
    setup_qp(storm_qp, 4, 16, $urandom, $urandom);
    return_credit(storm_qp, 8);
    eq_set(6, 16'd0, 16'd0, 1'b1);
    cq_set(12, $urandom, 6, 1'b1);
    wait_replies();
    send_completion(12, 1'b0);
    wait_cqes(12, 1, 200);
    db_gap_pct = 30;
    for (int i = 0; i < 400; i++) begin
      int unsigned kind = $urandom_range(5, 0);
      int unsigned beats = chance(50) ? (kind < 2 ? 1 : 2) : $urandom_range(5, 1);
      bit [63:0] first;
      case (kind)
        0: begin
          if (beats == 1)
            void'(post(storm_qp, 1));
          first = doorbell_beat(storm_qp);
        end
        1: first = arm_beat(12, model.cqs[12].observed_pi - 16'(chance(50)), 1'b0);
        2: first = config_header(CMD_READ_REG, $urandom_range(9, 0));
        3: first = config_header($urandom_range(15, 7), $urandom);
        4: first = config_header(CMD_CQ_SET, $urandom_range(1000, 512));
        default: first = {4'($urandom_range(15, 9)), 60'(random64())};
      endcase
      if (kind == 5 && chance(50))
        first[63:60] = 4'($urandom_range(7, 3));
      // the reply to a READ_REG carries no payload, so the host sends none
      send_beat(first, beats == 1);
      for (int b = 1; b < beats; b++)
        send_beat(kind == 2 ? 64'd0 : random64(), b == beats - 1);
      if (chance(20))
        wait_db_idle();
    end
    wait_replies();
    db_gap_pct = 0;
    ring(storm_qp);
    step(300);
    $display("config: %0d WQEs of the storm's QP, %0d events of its CQ", model.qp(storm_qp).issued,
             model.eqs[6].observed);

    // a new QP from commands alone, its PSN wrapping, stopped by credit
    qp_a = qp_in_set(51, 0);
    send_config(CMD_QP_SET_SQ, qp_a, sq_base(qp_a) | 64'd3);
    send_config(CMD_QP_SET_STATE, qp_a, {7'd0, 1'b1, 16'd5, 24'hfffffe, 16'h0ffc});
    wait_replies();
    next_post[qp_a] = 16'h0ffc;
    init_ring(qp_a);
    void'(post(qp_a, 8));
    ring(qp_a);
    wait_issued(qp_a, 5, 2000);
    step(200);
    if (model.qp(qp_a).issued != 5)
      bench_fail($sformatf("QP %0d issued %0d WQEs on a credit of 5", qp_a, model.qp(qp_a).issued));

    // a refill from zero sets the ready bit without a doorbell
    void'(grant(qp_a, 2));
    wait_replies();
    wait_issued(qp_a, 7, 2000);

    // QP_SET_STATE leaves the ready bit alone
    qp_b = qp_in_set(52, 0);
    setup_qp(qp_b, 3, 8, $urandom, $urandom);
    void'(post(qp_b, 6));
    send_config(CMD_QP_SET_STATE, qp_b, {7'd0, 1'b0, 16'd8, model.qp(qp_b).psn, model.qp(qp_b).fetch});
    wait_replies();
    ring(qp_b);
    step(300);
    send_config(CMD_QP_SET_STATE, qp_b, {7'd0, 1'b1, 16'd8, model.qp(qp_b).psn, model.qp(qp_b).fetch});
    wait_replies();
    step(300);
    if (model.qp(qp_b).issued != 0)
      bench_fail("QP_SET_STATE set the ready bit");
    ring(qp_b);
    wait_issued(qp_b, 6, 2000);

    // a ring of four entries across the wrap of the fetch index, and one of one entry
    qp_d = qp_in_set(54, 0);
    setup_qp(qp_d, 2, 4, 16'hfffd, $urandom);
    return_credit(qp_d, 1);
    void'(post(qp_d, 4));
    ring(qp_d);
    wait_issued(qp_d, 4, 2000);
    step(100);
    void'(post(qp_d, 3));
    ring(qp_d);
    wait_issued(qp_d, 7, 2000);
    qp_e = qp_in_set(54, 1);
    setup_qp(qp_e, 0, 1, $urandom, $urandom);
    return_credit(qp_e, 1);
    for (int i = 0; i < 5; i++) begin
      void'(post(qp_e, 1));
      ring(qp_e);
      wait_issued(qp_e, i + 1, 2000);
      step(100);
    end

    // credit saturates, and QP_SET_SQ keeps the other fields; the write-backs
    // after eviction show both. No SQ holds 65,535 entries, so the QP whose
    // credit saturates is disabled.
    qp_c = qp_in_set(53, 0);
    setup_qp(qp_c, 3, 0, $urandom, $urandom);
    send_config(CMD_QP_SET_STATE, qp_c, {7'd0, 1'b0, 16'd65000, model.qp(qp_c).psn, model.qp(qp_c).fetch});
    send_config(CMD_QP_CREDIT, qp_c, 64'd1000);
    qp_f = qp_in_set(53, 13);
    setup_qp(qp_f, 5, 32, $urandom, $urandom);
    send_config(CMD_QP_SET_SQ, qp_f, (sq_base(qp_f) + 64'h10_0040) | 64'd7);
    wait_replies();
    for (int k = 1; k < 13; k++) begin
      int unsigned qpn = qp_in_set(53, k);
      setup_qp(qpn, 3, 8, $urandom, $urandom);
      void'(post(qpn, 1));
      others.push_back(qpn);
    end
    foreach (others[i]) begin
      ring(others[i]);
      wait_issued(others[i], 1, 2000);
    end
    step(200);
    if (!writeback_of.exists(qp_c) || !writeback_of.exists(qp_f))
      bench_fail($sformatf("QP %0d or %0d was never written back after twelve other QPs of its set ran", qp_c,
                           qp_f));

    // CQ ring of two entries wrapping the 16-bit producer index
    eq_set(2, 16'd0, 16'hfffe, 1'b1);
    cq_set(3, 16'hfffd, 2, 1'b1);
    wait_replies();
    for (int i = 0; i < 5; i++)
      send_completion(3, chance(50));
    wait_cqes(3, 5, 500);

    // arm at the producer index, then a completion raises the event
    send_arm(3, 1'b0);
    step(64);
    send_completion(3, 1'b0);
    wait_events(2, 1, 500, at);

    // arm behind the producer index raises the event at once
    send_beat(arm_beat(3, model.cqs[3].observed_pi - 16'd1, 1'b0), 1'b1);
    wait_events(2, 2, 500, at);

    // CQ_SET disarms
    send_arm(3, 1'b0);
    step(64);
    cq_set(3, model.cqs[3].observed_pi, 2, 1'b1);
    wait_replies();
    send_completion(3, 1'b1);
    wait_cqes(3, 7, 500);
    step(100);

    // solicited only
    send_arm(3, 1'b1);
    step(64);
    send_completion(3, 1'b0);
    wait_cqes(3, 8, 500);
    step(100);
    send_completion(3, 1'b1);
    wait_events(2, 3, 500, at);

    // a disabled CQ writes nothing, a disabled EQ drops its events
    cq_set(4, 16'd0, 2, 1'b0);
    eq_set(5, 16'd0, 16'd0, 1'b0);
    cq_set(6, 16'd100, 5, 1'b1);
    wait_replies();
    send_completion(4, 1'b1);
    send_arm(6, 1'b0);
    step(64);
    send_completion(6, 1'b1);
    wait_cqes(6, 1, 500);
    step(200);

    // DOORBELLS PASS A WAITING PACKET
    // A QP_CREDIT waits for its context, whose fill the host holds, so the
    // decoder is busy and the READ_REG behind it waits in the packet
    // register. The doorbells behind that go to the ready tree, which is
    // free, so the merge takes them while the fill is still held.
    qp_g = qp_in_set(56, 0);
    setup_qp(qp_g, 3, 0, $urandom, $urandom);
    wait_db_idle();
    hold(model.regs[REG_CTX_BASE] + 64'(qp_g) * 32);
    void'(grant(qp_g, 1));
    wait_read_pending(model.regs[REG_CTX_BASE] + 64'(qp_g) * 32, 200);
    send_config(CMD_READ_REG, REG_STATUS, 64'd0);
    foreach (others[i])
      ring(others[i]);
    at = cycle;
    while ((db_queue.size() > 0 || (db_valid && db_explicit)) && cycle - at < PASS_CYCLES)
      @(posedge clk);
    if (!read_pending(model.regs[REG_CTX_BASE] + 64'(qp_g) * 32))
      bench_fail($sformatf("the held context fill of QP %0d was answered before the doorbells were taken", qp_g));
    if (db_queue.size() > 0 || (db_valid && db_explicit))
      bench_fail($sformatf("%0d beats wait on db_ %0d cycles after %0d doorbells behind a packet for the busy decoder",
                           db_queue.size() + (db_valid && db_explicit ? 1 : 0), PASS_CYCLES, others.size()));
    else
      $display("config: %0d doorbells behind a packet for the busy decoder taken in %0d cycles", others.size(),
               cycle - at);
    release_all();
    wait_replies();

    // REPLY_BASE moves
    send_config(CMD_WRITE_REG, REG_REPLY_BASE, REPLY_BASE + 64'h1000);
    send_config(CMD_READ_REG, REG_REPLY_BASE, 64'd0);
    send_config(CMD_READ_REG, REG_STATUS, 64'd0);
    drain();
    $display("config: %0d replies, %0d framing errors", model.replies_seen, model.error_packets);
  endtask

  // RUN: RST_CLK
  task automatic run_rst_clk();
    int unsigned qpns [$];
    int unsigned waited;
    int unsigned rr_before;
    int unsigned wqe_before;
    int unsigned hw_before;
    bit [63:0] value;

    setup_registers();
    for (int e = 0; e < 4; e++)
      eq_set(e, 16'd0, $urandom, 1'b1);
    for (int c = 0; c < 16; c++) begin
      cq_set(c, $urandom, c % 4, 1'b1);
      cmp_cqs.push_back(c);
      if (c < 8)
        arm_policy[c] = ARM_AFTER_CQE;
    end
    wait_replies();
    for (int c = 0; c < 8; c++)
      send_arm(c, 1'b0);

    // rings larger than the run, so that WQEs issued before the reset stay in host memory
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 6; k++)
        qpns.push_back(qp_in_set(s, k));
    for (int s = 10; s < 26; s++)
      qpns.push_back(qp_in_set(s, 1));
    foreach (qpns[i]) begin
      setup_qp(qpns[i], 8, 256, $urandom, $urandom);
      void'(post(qpns[i], 150));
    end
    stream_qps = qpns;
    read_latency = 20;
    cmp_period = 3;
    cmp_stream = 1;
    db_stream = 1;
    config_period = 50;
    config_stream = 1;
    step(1500);

    // enter reset while db_, cmp_ and rd_ all hold a beat
    waited = 0;
    while (!(db_valid && cmp_valid && rd_valid) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000)
      bench_fail("db_, cmp_ and rd_ were never valid together");
    post_reset_db.data = config_header(CMD_READ_REG, REG_CTX_BASE);
    post_reset_db.last = 1'b0;
    post_reset_db_set = 1;
    post_reset_cmp = completion_record(5, 1'b1);
    post_reset_cmp_set = 1;
    #0.2;
    rst_n = 1'b0;
    step(12);
    #0.3;
    rst_n = 1'b1;
    send_beat(64'd0, 1'b1);
    foreach (arm_policy[c])
      arm_policy[c] = ARM_NONE;
    wait_open();
    rr_before = rr_count;
    wqe_before = wqe_count;
    hw_before = hw_count;
    if (first_db_cycle != db_open_cycle)
      bench_fail("the first doorbell beat after reset was not taken when db_ opened");
    if (first_cmp_cycle != cmp_open_cycle)
      bench_fail("the first completion after reset was not taken when cmp_ opened");

    // no ready bit, no register and no CQ survives
    wait_replies();
    step(400);
    if (rr_count != rr_before || wqe_count != wqe_before)
      bench_fail("the block read or issued after reset without a doorbell");
    if (hw_count != hw_before + 1)
      bench_fail("the block wrote more than the reply after reset");
    for (int r = 0; r < 8; r++)
      read_reg(r, value);

    // registers again; a CQ armed on an EQ not yet enabled raises nothing
    send_config(CMD_WRITE_REG, REG_CTX_BASE, CTX_BASE);
    send_config(CMD_WRITE_REG, REG_CQ_BASE, CQ_BASE);
    send_config(CMD_WRITE_REG, REG_CQ_LOG, 64'd4);
    send_config(CMD_WRITE_REG, REG_EQ_BASE, EQ_BASE);
    send_config(CMD_WRITE_REG, REG_EQ_LOG, 64'd4);
    cq_set(6, 16'd40, 1, 1'b1);
    wait_replies();
    send_arm(6, 1'b0);
    step(64);
    send_completion(6, 1'b1);
    wait_cqes(6, 1, 500);
    for (int e = 0; e < 4; e++)
      eq_set(e, 16'd0, $urandom, 1'b1);
    for (int c = 0; c < 16; c++)
      cq_set(c, $urandom, c % 4, 1'b1);
    wait_replies();

    // every QP restarts from its context in host memory
    cmp_stream = 1;
    ring_all(qpns);
    step(500);
    ring_all(qpns);
    drain();
    $display("rst_clk: %0d WQEs, %0d write-backs after reset", wqe_count - wqe_before, model.writebacks);
  endtask

  // RUN: RST_TMR
  task automatic run_rst_tmr();
    int unsigned qpns [$];
    longint unsigned at;
    longint unsigned fall;
    bit [63:0] status;
    int unsigned eqes_before;
    int unsigned reply_position;

    setup_registers();
    for (int e = 0; e < 4; e++)
      eq_set(e, 16'd50000, $urandom, 1'b1);
    for (int c = 0; c < 8; c++)
      cq_set(c, $urandom, c % 4, 1'b1);
    wait_replies();
    wait_timer_ready();

    for (int s = 0; s < 16; s++) begin
      int unsigned qpn = qp_in_set(s, 2);
      setup_qp(qpn, 6, 64, $urandom, $urandom);
      void'(post(qpn, 16));
      return_credit(qpn, 32);
      post_budget[qpn] = 100000;
      qpns.push_back(qpn);
    end
    stream_qps = qpns;
    db_stream = 1;

    // six events held, none more than four on one EQ
    for (int c = 0; c < 6; c++)
      send_arm(c, 1'b0);
    step(64);
    for (int c = 0; c < 6; c++)
      send_completion(c, 1'b0);
    step(300);
    if (model.eqes != 0)
      bench_fail($sformatf("%0d EQEs left while moderation should hold them", model.eqes));

    // the timer reset releases them at once
    #0.2;
    tmr_rst_n = 1'b0;
    fall = cycle;
    while (model.eqes < 6 && cycle - fall < 300)
      @(posedge clk);
    if (model.eqes < 6)
      bench_fail($sformatf("%0d of 6 held EQEs released within 300 cycles of tmr_rst_n", model.eqes));

    // moderation is off while the timer domain is in reset
    read_reg(REG_STATUS, status);
    if (status[0])
      bench_fail("STATUS bit 0 is high while tmr_rst_n is low");
    send_arm(6, 1'b0);
    step(64);
    send_completion(6, 1'b0);
    wait_cqes(6, 1, 200);
    wait_events(2, 2, 60, at);
    send_arm(7, 1'b0);
    step(200);

    // a completion and a STATUS read in the first cycle after the timer reset
    // ends; while STATUS bit 0 is low the event is not held
    wait_db_idle();
    @(posedge tmr_clk);
    #0.2;
    tmr_rst_n = 1'b1;
    @(posedge clk);
    send_completion(7, 1'b0);
    reply_position = reply_data.size();
    send_config(CMD_READ_REG, REG_STATUS, 64'd0);
    wait_cqes(7, 1, 200);
    wait_replies();
    if (!reply_data[reply_position][64])
      wait_events(3, 2, 40, at);

    // moderation comes back with the same periods
    wait_timer_ready();
    send_arm(0, 1'b0);
    send_arm(1, 1'b0);
    step(64);
    eqes_before = model.eqes;
    send_completion(0, 1'b0);
    send_completion(1, 1'b0);
    step(300);
    if (model.eqes != eqes_before)
      bench_fail("EQEs left without moderation after the timer domain came back");
    eq_set(0, 16'd0, model.eqs[0].pi + 16'd1, 1'b1);
    eq_set(1, 16'd0, model.eqs[1].pi + 16'd1, 1'b1);
    ring_all(qpns);
    drain();
  endtask

  // RUN: READY_RACE
  task automatic run_ready_race();
    int unsigned busy [$];
    int unsigned starved [$];
    int unsigned racing [$];
    int unsigned idle [$];
    int unsigned rows [$];
    int unsigned baseline [int unsigned];
    int unsigned issued_start;
    int unsigned issued_end;
    int unsigned least;
    int unsigned most;
    int unsigned idle_most = 0;
    longint unsigned start;
    real busy_rate;

    setup_registers();
    for (int i = 0; i < 8; i++) begin
      int unsigned qpn = qp_in_set(i, 3);
      setup_qp(qpn, 8, 256, $urandom, $urandom);
      void'(post(qpn, 64));
      post_budget[qpn] = 100000;
      busy.push_back(qpn);
      qpn = qp_in_set(i + 8, 3);
      setup_qp(qpn, 6, 0, $urandom, $urandom);
      void'(post(qpn, 48));
      starved.push_back(qpn);
    end

    // QPs at zero credit must leave the pick rotation after their doorbells
    stream_qps = busy;
    db_stream = 1;
    ring_all(starved);
    step(500);
    start = cycle;
    issued_start = 0;
    foreach (busy[i])
      issued_start += model.qp(busy[i]).issued;
    ring_all(starved);
    step(500);
    ring_all(starved);
    step(500);
    issued_end = 0;
    foreach (busy[i])
      issued_end += model.qp(busy[i]).issued;
    busy_rate = rate(issued_end - issued_start, cycle - start);
    $display("ready_race: %0.4f WQEs per cycle beside QPs at zero credit", busy_rate);
    if (busy_rate < 0.45)
      bench_fail($sformatf("%0.4f WQEs per cycle while QPs at zero credit were rung", busy_rate));
    foreach (starved[i])
      if (model.qp(starved[i]).issued != 0)
        bench_fail($sformatf("QP %0d issued at zero credit", starved[i]));

    // IDLE QPS BESIDE CONSTANT DOORBELLS
    // Each idle QP issues its two posted WQEs and must then leave the
    // rotation, although the busy QP whose QPN differs from its own in bit 8
    // alone is rung over and over. After its last WQE it may still fetch
    // the unposted WQE, one more picked before that one was dropped, and one
    // stale pick. The starved QPs are rung in each round too, so that their
    // clears and those of the idle QPs queue up together. The busy QPs keep
    // the idle ones from being picked again before their unposted fetch has
    // returned.
    for (int i = 0; i < 16; i++) begin
      int unsigned qpn = qp_in_set(48 + i % 16, 1 + i / 16);
      setup_qp(qpn, 3, 8, $urandom, $urandom);
      return_credit(qpn, 2);
      idle.push_back(qpn);
      setup_qp(qpn + 256, 8, 256, $urandom, $urandom);
      void'(post(qpn + 256, 64));
      post_budget[qpn + 256] = 100000;
      busy.push_back(qpn + 256);
    end
    stream_qps = busy;
    for (int round = 0; round < 3; round++) begin
      foreach (idle[i])
        void'(post(idle[i], 2));
      ring_all(idle);
      ring_all(starved);
      foreach (idle[i])
        wait_issued(idle[i], 2 * round + 2, 1000);
      step(400);
      foreach (idle[i])
        if (fetch_count(idle[i]) - fetches_at_issue[idle[i]] > idle_most)
          idle_most = fetch_count(idle[i]) - fetches_at_issue[idle[i]];
      foreach (idle[i])
        if (fetch_count(idle[i]) - fetches_at_issue[idle[i]] > 3)
          bench_fail($sformatf("QP %0d was fetched %0d times after its last posted WQE left, with no doorbell",
                               idle[i], fetch_count(idle[i]) - fetches_at_issue[idle[i]]));
    end
    $display("ready_race: at most %0d fetches of an idle QP after its last WQE", idle_most);
    db_stream = 0;
    foreach (busy[i])
      post_budget[busy[i]] = 0;
    step(400);

    // a refill from zero starts the QP without a doorbell
    foreach (starved[i])
      void'(grant(starved[i], 3));
    wait_replies();
    step(400);
    foreach (starved[i]) begin
      if (model.qp(starved[i]).issued != 3)
        bench_fail($sformatf("QP %0d issued %0d WQEs after a refill of 3", starved[i], model.qp(starved[i]).issued));
    end

    // refills racing zero-credit picks
    stream_qps = starved;
    db_stream = 1;
    for (int i = 0; i < 48; i++) begin
      void'(grant(starved[$urandom_range(7, 0)], $urandom_range(2, 1)));
      step($urandom_range(30, 10));
    end
    db_stream = 0;
    wait_replies();
    step(300);

    // DOORBELLS RACING THE FETCH OF WQES NOT YET POSTED
    // Reads of the racing QPs return memory as it stood at their accept, so
    // the host may post and ring after such a read and before its data
    // arrives. Busy QPs keep each racing QP's picks far enough apart that
    // its credit outlasts an unposted fetch.
    for (int i = 0; i < 8; i++) begin
      int unsigned qpn = qp_in_set(i + 16, 3);
      setup_qp(qpn, 3, 8, $urandom, $urandom);
      return_credit(qpn, 2);
      sampled_qps[qpn] = 1;
      racing.push_back(qpn);
    end
    busy = busy[0:7];
    foreach (busy[i])
      post_budget[busy[i]] = 100000;
    stream_qps = busy;
    db_stream = 1;
    for (int i = 0; i < 1500; i++) begin
      if (chance(20)) begin
        int unsigned qpn = racing[$urandom_range(7, 0)];
        if (post(qpn, $urandom_range(2, 1)) > 0)
          ring(qpn);
      end
      if (chance(5))
        ring(racing[$urandom_range(7, 0)]);
      step(1);
    end
    stop_traffic();
    ring_all(racing);
    step(600);
    foreach (racing[i])
      if (model.qp(racing[i]).issued == 0)
        bench_fail($sformatf("QP %0d never issued", racing[i]));
    sampled_qps.delete();

    // ROUND ROBIN OVER THE LEAF ROWS
    // 64 QPs in rows of every summary group, each alone in its set, each
    // ready with eight posted WQEs. After the first round every pick hits,
    // and in a window of five rounds no QP may be fetched twice more than
    // another.
    for (int k = 0; k < 64; k++) begin
      int unsigned qpn = 4 * k * 64 + k;
      setup_qp(qpn, 3, 8, $urandom, $urandom);
      void'(post(qpn, 8));
      rows.push_back(qpn);
    end
    ring_all(rows);
    foreach (rows[i])
      wait_issued(rows[i], 1, 2000);
    foreach (rows[i])
      baseline[rows[i]] = fetch_count(rows[i]);
    step(5 * 2 * 64);
    least = 1000;
    most = 0;
    foreach (rows[i]) begin
      int unsigned count = fetch_count(rows[i]) - baseline[rows[i]];
      if (count < least)
        least = count;
      if (count > most)
        most = count;
    end
    $display("ready_race: %0d to %0d fetches of each of 64 ready QPs in five rounds", least, most);
    if (least == 0 || most > least + 1)
      bench_fail($sformatf("round robin broken: %0d to %0d fetches of each of 64 ready QPs in five rounds", least,
                           most));
    drain();
  endtask

  // RUN: COLLIDE
  task automatic run_collide();
    int unsigned all [$];
    int unsigned set_qps [$];
    int unsigned residents [$];
    int unsigned qpn;
    int unsigned newcomer;
    int unsigned writebacks_before;
    longint unsigned start;

    // write-backs commit well after the read round trip
    commit_min = 20;
    commit_max = 60;
    read_latency = 8;
    read_jitter = 2;
    setup_registers();

    // one QP alone and warm, picked in consecutive loop passes (I2)
    qpn = qp_in_set(40, 0);
    setup_qp(qpn, 4, 16, $urandom, $urandom);
    return_credit(qpn, 4);
    void'(post(qpn, 12));
    all.push_back(qpn);
    ring(qpn);
    wait_issued(qpn, 12, 2000);

    // a hit and a miss in one set
    void'(post(qpn, 8));
    qpn = qp_in_set(40, 1);
    setup_qp(qpn, 4, 16, $urandom, $urandom);
    return_credit(qpn, 4);
    void'(post(qpn, 8));
    all.push_back(qpn);
    ring(qp_in_set(40, 0));
    ring(qpn);
    wait_issued(qpn, 8, 2000);
    wait_issued(qp_in_set(40, 0), 20, 2000);

    // two misses in one set
    for (int k = 0; k < 2; k++) begin
      qpn = qp_in_set(41, k);
      setup_qp(qpn, 4, 16, $urandom, $urandom);
      void'(post(qpn, 8));
      all.push_back(qpn);
    end
    ring(qp_in_set(41, 0));
    ring(qp_in_set(41, 1));
    wait_issued(qp_in_set(41, 1), 8, 2000);

    // six QPs of one set at once, so that every way is held
    set_qps.delete();
    for (int k = 0; k < 6; k++) begin
      qpn = qp_in_set(42, k);
      setup_qp(qpn, 4, 16, $urandom, $urandom);
      void'(post(qpn, 16));
      all.push_back(qpn);
      set_qps.push_back(qpn);
    end
    for (int round = 0; round < 4; round++)
      ring_all(set_qps);
    foreach (set_qps[i])
      wait_issued(set_qps[i], 16, 4000);

    // L1 AND I1 OF THE PROTOCOL MODELS
    // Set 5 holds QPs 5, 69, 133 and 197. QP 261 misses there, and one
    // resident is rung in the loop passes just before or after it, each
    // resident in turn. A resident picked right after the miss must not hit
    // the way reserved as the victim, and a miss right after a resident's hit
    // must not take that resident's way while its update is in flight.
    residents = '{5, 69, 133, 197};
    newcomer = 261;
    foreach (residents[i]) begin
      setup_qp(residents[i], 4, 16, $urandom, $urandom);
      return_credit(residents[i], 4);
      all.push_back(residents[i]);
    end
    setup_qp(newcomer, 4, 16, $urandom, $urandom);
    return_credit(newcomer, 4);
    all.push_back(newcomer);
    foreach (residents[i])
      for (int offset = -3; offset <= 3; offset++) begin
        int unsigned newcomer_target;
        int unsigned resident_target;
        foreach (residents[k]) begin
          void'(post(residents[k], 1));
          ring(residents[k]);
          wait_issued(residents[k], model.qp(residents[k]).issued + 1, 500);
        end
        void'(post(newcomer, 1));
        void'(post(residents[i], 1));
        newcomer_target = model.qp(newcomer).issued + 1;
        resident_target = model.qp(residents[i]).issued + 1;
        if (offset < 0) begin
          ring(residents[i]);
          step(-offset);
          ring(newcomer);
        end else begin
          ring(newcomer);
          step(offset);
          ring(residents[i]);
        end
        wait_issued(newcomer, newcomer_target, 500);
        wait_issued(residents[i], resident_target, 500);
      end

    // I3: a dirty QP evicted and fetched again at once
    writebacks_before = model.writebacks;
    set_qps.delete();
    for (int k = 0; k < 5; k++) begin
      qpn = qp_in_set(43, k);
      setup_qp(qpn, 4, 16, $urandom, $urandom);
      void'(post(qpn, 16));
      post_budget[qpn] = 100000;
      return_credit(qpn, 8);
      all.push_back(qpn);
      set_qps.push_back(qpn);
    end
    for (int round = 0; round < 8; round++) begin
      ring(set_qps[0]);
      step(30);
      for (int k = 1; k < 5; k++)
        ring(set_qps[k]);
      ring(set_qps[0]);
      step(60);
    end
    stream_qps = set_qps;
    db_stream = 1;
    step(1500);
    db_stream = 0;
    $display("collide: %0d write-backs in the eviction set", model.writebacks - writebacks_before);
    if (model.writebacks - writebacks_before < 20)
      bench_fail($sformatf("only %0d write-backs while five QPs shared four ways",
                           model.writebacks - writebacks_before));
    ring_all(all);
    drain();

    // WRITE-BACKS HELD ON hw_
    // While hw_ready stays low, a dirty QP is evicted by misses of QPs at zero
    // credit, four at a time so that they hold every other way, and is rung
    // again at once. The victim of its own miss is clean. Its fill may not be read before its write-back is accepted,
    // because the host answers a read with the writes accepted before it and
    // no later ones. No credit goes back here, since the replies would wait
    // on hw_ as well.
    for (int s = 44; s < 46; s++) begin
      int unsigned dirty = qp_in_set(s, 0);
      setup_qp(dirty, 4, 16, $urandom, $urandom);
      void'(post(dirty, 12));
      all.push_back(dirty);
      ring(dirty);
      wait_issued(dirty, 4, 500);
      step(50);
      writebacks_before = model.writebacks;
      hw_ready_pct = 0;
      for (int k = 1; k < 17 && !(hw_valid === 1'b1 && hw_addr == model.ctx_address(dirty)); k++) begin
        qpn = qp_in_set(s, k);
        setup_qp(qpn, 0, 0, $urandom, $urandom);
        ring(qpn);
        step(k % 4 == 0 ? 40 : 1);
      end
      if (!(hw_valid === 1'b1 && hw_addr == model.ctx_address(dirty)))
        bench_fail($sformatf("QP %0d was never evicted by sixteen QPs of its set", dirty));
      for (int round = 0; round < 8; round++) begin
        ring(dirty);
        step(40);
      end
      hw_ready_pct = 100;
      ring(dirty);
      wait_issued(dirty, 12, 1000);
    end
    // WRITE-BACKS RELEASED ONE AT A TIME
    // Six QPs in each of eight sets keep evicting one another's dirty
    // contexts while hw_ready rises for one or two writes every 10 to 30
    // cycles, so that several write-backs wait in order and each is accepted
    // well after the one before. A victim rung while its own write-back
    // waits must not be filled from host memory that lacks it.
    set_qps.delete();
    for (int s = 50; s < 58; s++)
      for (int k = 0; k < 6; k++) begin
        qpn = qp_in_set(s, k);
        setup_qp(qpn, 5, 32, $urandom, $urandom);
        void'(post(qpn, 32));
        all.push_back(qpn);
        set_qps.push_back(qpn);
      end
    writebacks_before = model.writebacks;
    stream_qps = set_qps;
    db_stream = 1;
    step(300);
    hw_ready_pct = 0;
    start = cycle;
    while (cycle - start < 16000) begin
      step($urandom_range(30, 10));
      hw_grants = $urandom_range(2, 1);
    end
    hw_ready_pct = 100;
    db_stream = 0;
    $display("collide: %0d write-backs while hw_ready rose for one or two writes at a time",
             model.writebacks - writebacks_before);
    drain();
    check_contexts(all);
  endtask

  // Evicts every context of the sets that the QPs use, by picks of fresh QPs
  // at zero credit, then compares each QP's image in host memory with the
  // model. The flush QPs fetch nothing, so their own contexts stay clean.
  task automatic check_contexts(int unsigned qpns [$]);
    bit sets [int unsigned];
    int unsigned flush [$];
    foreach (qpns[i])
      sets[qpns[i] % 64] = 1;
    foreach (sets[s])
      for (int k = 0; k < 8; k++) begin
        int unsigned qpn = s + 64 * (248 + k);
        if (!model.qps.exists(qpn)) begin
          setup_qp(qpn, 0, 0, $urandom, $urandom);
          flush.push_back(qpn);
        end
      end
    for (int round = 0; round < 2; round++)
      foreach (flush[i]) begin
        ring(flush[i]);
        step(4);
      end
    drain();
    foreach (qpns[i]) begin
      qps_qp q = model.qp(qpns[i]);
      bit [255:0] image = memory.read_latest(model.ctx_address(qpns[i]));
      if (image[63:0] != q.sq_base || image[79:64] != q.fetch || image[103:80] != q.psn ||
          image[119:104] != q.credit || image[124:120] != q.log || image[125] != q.enable || image[255:126] != q.kept)
        bench_fail($sformatf("QP %0d context in host memory: fetch index %0d PSN %0h credit %0d, expected %0d %0h %0d",
                             qpns[i], image[79:64], image[103:80], image[119:104], q.fetch, q.psn, q.credit));
    end
  endtask

  // RUN: FETCH_RACE
  task automatic run_fetch_race();
    int unsigned qpn;
    int unsigned pad;
    int unsigned entry;
    bit covered [int unsigned];
    bit swept [int unsigned];
    int unsigned rings [$];
    int unsigned busy [$];
    int unsigned order [$];
    bit [63:0] address;
    longint unsigned start;

    setup_registers();

    // A fetch at the last credit comes back unposted after the host has
    // posted and rung, and the doorbell's own pick found zero credit. The
    // rewind returns the credit, and the posted WQE must still leave.
    qpn = qp_in_set(21, 0);
    setup_qp(qpn, 3, 1, $urandom, $urandom);
    hold(model.qp(qpn).slot(model.qp(qpn).fetch));
    hold_sampled = 1;
    ring(qpn);
    step(100);
    void'(post(qpn, 1));
    ring(qpn);
    step(100);
    release_all();
    hold_sampled = 0;
    wait_issued(qpn, 1, 1000);

    // SMALL RINGS, READS OUT OF ORDER
    // Rings of one and two entries with all their credit. Each round posts,
    // rings and answers the reads in a random order, and exactly the posted
    // WQEs must leave. The next round waits until the unposted fetch that
    // the returned credit starts has been dropped.
    rings = '{qp_in_set(20, 0), qp_in_set(20, 1), qp_in_set(22, 0)};
    setup_qp(rings[0], 0, 1, $urandom, $urandom);
    setup_qp(rings[1], 0, 1, $urandom, $urandom);
    setup_qp(rings[2], 1, 2, $urandom, $urandom);
    foreach (rings[i])
      return_credit(rings[i], 1);
    for (int round = 0; round < 10; round++) begin
      int unsigned tags [$];
      foreach (rings[i]) begin
        qps_qp q = model.qp(rings[i]);
        void'(post(rings[i], i == 2 ? $urandom_range(2, 1) : 1));
        for (int k = 0; k < (1 << q.log); k++)
          hold(q.slot(q.fetch + 16'(k)));
      end
      hold_sampled = chance(50);
      ring_all(rings);
      step(60);
      foreach (reads[i])
        if (reads[i].held)
          tags.push_back(reads[i].tag);
      tags.shuffle();
      foreach (tags[i]) begin
        release_read(tags[i]);
        step($urandom_range(8, 0));
      end
      release_all();
      foreach (rings[i])
        wait_issued(rings[i], int'(16'(next_post[rings[i]] - model.qp(rings[i]).fetch)) + model.qp(rings[i]).issued,
                    500);
      wait_sq_quiet(rings);
    end
    foreach (rings[i])
      if (model.qp(rings[i]).fetch != next_post[rings[i]])
        bench_fail($sformatf("QP %0d issued up to WQE %0d, posted up to %0d", rings[i], model.qp(rings[i]).fetch,
                             next_post[rings[i]]));

    // M1 OF THE PROTOCOL MODELS
    // WQE 1 is read unposted while WQE 0 waits in staging. The host then posts
    // it and rings, and the QP is picked at zero credit. Once WQE 0 leaves,
    // WQE 1 must follow with no further doorbell or credit. The doorbell comes
    // once after the read of WQE 1 was answered and once while it is held,
    // so that it precedes the drop wherever staging makes it.
    for (int variant = 0; variant < 2; variant++) begin
      qpn = qp_in_set(23, variant);
      setup_qp(qpn, 1, 2, $urandom, $urandom);
      address = model.qp(qpn).slot(model.qp(qpn).fetch + 16'd1);
      void'(post(qpn, 1));
      wqe_ready_pct = 0;
      hold_sampled = 1;
      if (variant == 1)
        hold(address);
      ring(qpn);
      if (variant == 0)
        wait_read_done(address, 500);
      else
        step(60);
      void'(post(qpn, 1));
      ring(qpn);
      step(60);
      release_all();
      hold_sampled = 0;
      step(40);
      wqe_ready_pct = 100;
      wait_issued(qpn, 2, 1000);
    end

    // M2 OF THE PROTOCOL MODELS
    // WQE 1 is dropped with no doorbell seen, and the doorbell for it comes in
    // every cycle from just before its read data returns until well past the
    // rewind, so that the QP is picked at zero credit in between.
    for (int delay = 0; delay < 24; delay++) begin
      qpn = qp_in_set(24 + delay % 8, 2 + delay / 8);
      setup_qp(qpn, 1, 2, $urandom, $urandom);
      address = model.qp(qpn).slot(model.qp(qpn).fetch + 16'd1);
      void'(post(qpn, 1));
      hold_sampled = 1;
      hold(address);
      ring(qpn);
      step(60);
      void'(post(qpn, 1));
      if (delay < 4) begin
        ring(qpn);
        step(4 - delay);
        release_all();
      end else begin
        release_all();
        step(delay - 4);
        ring(qpn);
      end
      hold_sampled = 0;
      wait_issued(qpn, 2, 1000);
      if (model.qp(qpn).issued != 2)
        $display("fetch_race: WQE 1 stranded, doorbell %0d cycles after its read was released", int'(delay) - 4);
    end

    // The same with WQE 0 held in staging and the doorbell swept from the
    // rise of wqe_ready, for a staging that drops at its head.
    for (int delay = 0; delay < 16; delay++) begin
      qpn = qp_in_set(32 + delay % 8, 2 + delay / 8);
      setup_qp(qpn, 1, 2, $urandom, $urandom);
      address = model.qp(qpn).slot(model.qp(qpn).fetch + 16'd1);
      void'(post(qpn, 1));
      wqe_ready_pct = 0;
      ring(qpn);
      wait_read_done(address, 500);
      step(20);
      void'(post(qpn, 1));
      wqe_ready_pct = 100;
      step(delay);
      ring(qpn);
      wait_issued(qpn, 2, 1000);
    end

    // R4: DOORBELL BEFORE THE READ LEAVES
    // The picks are made while rr_ready is low, and the host posts and rings
    // before their reads leave. Once warm, the QP's context needs no fill.
    qpn = qp_in_set(27, 0);
    setup_qp(qpn, 1, 2, $urandom, $urandom);
    return_credit(qpn, 1);
    void'(post(qpn, 1));
    ring(qpn);
    wait_issued(qpn, 1, 500);
    wait_sq_quiet('{qpn});
    rr_ready_pct = 0;
    ring(qpn);
    step(30);
    void'(post(qpn, 1));
    ring(qpn);
    step(30);
    rr_ready_pct = 100;
    wait_issued(qpn, 2, 500);
    wait_sq_quiet('{qpn});
    void'(post(qpn, 1));
    rr_ready_pct = 0;
    ring(qpn);
    step(30);
    void'(post(qpn, 1));
    ring(qpn);
    step(30);
    rr_ready_pct = 100;
    wait_issued(qpn, 4, 500);

    // EVERY STAGING ENTRY
    // Staging entries are allocated in order, so the tag on rr_ names the
    // entry of each fetch, and each sweep below runs until its unposted WQE
    // has landed in every entry. In the first, WQE f+1 is unposted and no
    // doorbell follows, so the QP must not be fetched a third time. Every
    // other time its read is held until WQE f has left, so that it is dropped
    // at the head of staging. In the second, the host posts it and rings
    // while its read is held, and it must leave. Fetches of another QP move
    // the next unposted WQE on to the first entry that no round has swept.
    // An entry is covered only by a round that passed and whose own unposted
    // WQE took it. A failed round marks the entry it aimed at as swept, so
    // that the sweep moves on.
    pad = qp_in_set(36, 0);
    setup_qp(pad, 6, 0, $urandom, $urandom);
    qpn = qp_in_set(37, 0);
    setup_qp(qpn, 1, 2, $urandom, $urandom);

    // The QPs of the runs above may still fetch unposted WQEs until their
    // rewinds land. Wait for them, so that each fetch of the sweep takes the
    // entry after the last one seen on rr_.
    wait_fetch_quiet(100);

    covered.delete();
    swept.delete();
    for (int i = 0; i < 160 && swept.size() < 64; i++) begin
      int unsigned before_count;
      int unsigned target = model.qp(qpn).issued + 1;
      pad_to_entry(pad, swept, entry);
      before_count = fetch_count(qpn);
      void'(post(qpn, 1));
      if (i % 2)
        hold(model.qp(qpn).slot(model.qp(qpn).fetch + 16'd1));
      ring(qpn);
      wait_issued(qpn, target, 500);
      step(20);
      release_all();
      wait_sq_quiet('{qpn});
      if (fetch_count(qpn) - before_count == 2) begin
        covered[fetch_tag[qpn]] = 1;
        swept[fetch_tag[qpn]] = 1;
      end else begin
        bench_fail($sformatf("QP %0d fetched %0d times for one posted WQE and no doorbell after it, last tag %0d",
                             qpn, fetch_count(qpn) - before_count, fetch_tag.exists(qpn) ? fetch_tag[qpn] : 64));
        swept[entry] = 1;
      end
      void'(grant(qpn, 1));
      wait_replies();
    end
    if (covered.size() < 64)
      bench_fail($sformatf("unposted WQE without a doorbell landed in only %0d staging entries", covered.size()));
    qpn = qp_in_set(38, 0);
    setup_qp(qpn, 1, 2, $urandom, $urandom);
    hold_sampled = 1;
    covered.delete();
    swept.delete();
    for (int i = 0; i < 160 && swept.size() < 64; i++) begin
      int unsigned target = model.qp(qpn).issued + 2;
      int unsigned held_tags [$];
      pad_to_entry(pad, swept, entry);
      void'(post(qpn, 1));
      hold(model.qp(qpn).slot(model.qp(qpn).fetch + 16'd1));
      ring(qpn);
      step(40);
      foreach (reads[k])
        if (reads[k].held && reads[k].tag < 64 && sq_owner(reads[k].address) == qpn)
          held_tags.push_back(reads[k].tag);
      void'(post(qpn, 1));
      ring(qpn);
      step(20);
      release_all();
      wait_issued(qpn, target, 500);
      wait_sq_quiet('{qpn});
      if (model.qp(qpn).issued >= target) begin
        foreach (held_tags[k]) begin
          covered[held_tags[k]] = 1;
          swept[held_tags[k]] = 1;
        end
      end else begin
        swept[entry] = 1;
      end
      void'(grant(qpn, 2));
      wait_replies();
    end
    hold_sampled = 0;
    if (covered.size() < 64)
      bench_fail($sformatf("WQE posted during its held read landed in only %0d staging entries", covered.size()));

    // R6: DROPPED FETCHES HOLD THEIR TAGS
    // WQE f is unposted and the reads of f+1 and f+2 are held well past the
    // rewind, while other QPs keep every other tag busy. Their tags must not
    // be reused, and their data must reach no other WQE.
    for (int i = 0; i < 8; i++) begin
      int unsigned other = qp_in_set(28 + i, 0);
      setup_qp(other, 5, 32, $urandom, $urandom);
      void'(post(other, 32));
      post_budget[other] = 100000;
      return_credit(other, 8);
      busy.push_back(other);
    end
    qpn = qp_in_set(26, 0);
    setup_qp(qpn, 2, 4, $urandom, $urandom);
    return_credit(qpn, 1);
    void'(post(qpn, 1));
    ring(qpn);
    wait_issued(qpn, 1, 500);
    wait_sq_quiet('{qpn});
    address = model.qp(qpn).slot(model.qp(qpn).fetch);
    hold(address + 64);
    hold(model.qp(qpn).slot(model.qp(qpn).fetch + 16'd2));
    hold_sampled = 1;
    stream_qps = busy;
    db_stream = 1;
    ring(qpn);
    start = cycle;
    step(400);
    $display("fetch_race: %0d WQEs of other QPs while two dropped fetches were held", wqe_count);
    release_all();
    hold_sampled = 0;
    stop_traffic();
    wait_sq_quiet('{qpn});
    void'(post(qpn, 2));
    ring(qpn);
    wait_issued(qpn, 3, 1000);
    drain();
  endtask

  // Pads with fetches of a QP without credit until the fetch after next
  // lands in an entry not yet swept, and returns that entry.
  task automatic pad_to_entry(int unsigned qpn, ref bit swept [int unsigned], output int unsigned entry);
    int unsigned count = 0;
    int unsigned target;
    while (count < 63 && swept.exists((last_fetch_tag + 2 + count) % 64))
      count++;
    if (count > 0) begin
      target = model.qp(qpn).issued + count;
      void'(post(qpn, count));
      void'(grant(qpn, count));
      wait_issued(qpn, target, 500 + 8 * count);
      wait_sq_quiet('{qpn});
    end
    entry = (last_fetch_tag + 2) % 64;
  endtask

  // No WQE read is outstanding and nothing has been sent on rr_ for a window
  // of cycles.
  task automatic wait_fetch_quiet(int unsigned window, int unsigned limit = 3000);
    int unsigned seen = rr_count;
    int unsigned quiet = 0;
    int unsigned waited = 0;
    while (quiet < window && waited < limit) begin
      bit busy_read = serving && serve.tag < 64;
      foreach (reads[i])
        if (reads[i].tag < 64)
          busy_read = 1;
      quiet = busy_read || rr_count != seen ? 0 : quiet + 1;
      seen = rr_count;
      @(posedge clk);
      waited++;
    end
    if (quiet < window)
      bench_fail($sformatf("WQE reads did not settle within %0d cycles", limit));
  endtask

  // Reads of a held line wait until the run releases them.
  function automatic void hold(bit [63:0] address);
    held_lines[address] = 1;
  endfunction

  function automatic void release_read(int unsigned tag);
    foreach (reads[i])
      if (reads[i].tag == tag)
        reads[i].held = 0;
  endfunction

  function automatic void release_all();
    held_lines.delete();
    foreach (reads[i])
      reads[i].held = 0;
  endfunction

  function automatic bit read_pending(bit [63:0] address);
    foreach (reads[i])
      if (reads[i].address == address)
        return 1;
    return serving && serve.address == address;
  endfunction

  // Waits for a read of the line to be accepted and then answered.
  task automatic wait_read_done(bit [63:0] address, int unsigned limit);
    int unsigned waited = 0;
    while (!read_pending(address) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    while (read_pending(address) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      bench_fail($sformatf("no read of %0h was answered within %0d cycles", address, limit));
  endtask

  // No WQE read of these QPs is outstanding, and any rewind has had time to land.
  task automatic wait_sq_quiet(int unsigned qpns [$]);
    int unsigned waited = 0;
    bit busy_read = 1;
    while (busy_read && waited < 2000) begin
      busy_read = 0;
      foreach (reads[i])
        if (reads[i].tag < 64 && sq_owner(reads[i].address) inside {qpns})
          busy_read = 1;
      if (serving && serve.tag < 64 && sq_owner(serve.address) inside {qpns})
        busy_read = 1;
      @(posedge clk);
      waited++;
    end
    step(40);
  endtask

  // RUN: MODERATION
  // Released EQEs are picked one a cycle and each waits for at most two CQEs
  // ahead of it, so with no other traffic a release of five leaves within a
  // few cycles. The limit allows for the pipeline and the output registers.
  localparam int RELEASE_CYCLES = 40;

  task automatic run_moderation();
    longint unsigned at;
    longint unsigned cqe_at;
    int unsigned longest;
    int unsigned delay;

    setup_registers(4, 3);
    eq_set(2, 16'd60000, 16'd5, 1'b1);
    eq_set(3, 16'd40, 16'd0, 1'b1);
    eq_set(4, 16'd0, 16'hfffe, 1'b1);
    for (int c = 10; c < 15; c++)
      cq_set(c, $urandom, 2, 1'b1);
    cq_set(20, $urandom, 3, 1'b1);
    for (int c = 30; c < 34; c++)
      cq_set(c, $urandom, 4, 1'b1);
    wait_replies();
    wait_timer_ready();

    // four events held, the fifth releases all five, which leave as fast as
    // hw_ takes them
    for (int c = 10; c < 15; c++)
      send_arm(c, 1'b0);
    step(64);
    for (int c = 10; c < 14; c++) begin
      send_completion(c, 1'b0);
      step(8);
    end
    step(300);
    if (model.eqs[2].observed != 0)
      bench_fail("an EQE left before the period or a fifth event");
    send_completion(14, 1'b0);
    wait_cqes(14, 1, 200);
    cqe_at = cycle;
    wait_events(2, 5, 5 * 16 + 80, at);
    $display("moderation: five released EQEs written within %0d cycles of the fifth CQE", at - cqe_at);
    if (at - cqe_at > RELEASE_CYCLES)
      bench_fail($sformatf("five released EQEs took %0d cycles after the fifth CQE", at - cqe_at));

    // a held event leaves at the next expiry of a period of 40
    longest = 0;
    for (int i = 0; i < 4; i++) begin
      send_arm(20, 1'b0);
      step(64 + $urandom_range(100, 0));
      send_completion(20, 1'b0);
      wait_cqes(20, i + 1, 200);
      cqe_at = cycle;
      wait_events(3, i + 1, int'($ceil(40 * clk_per_tmr())) + 100, at);
      delay = int'(at - cqe_at);
      if (delay > longest)
        longest = delay;
    end
    $display("moderation: longest hold %0d cycles on a period of %0.2f", longest, 40 * clk_per_tmr());
    if (longest < 3 * clk_per_tmr())
      bench_fail("no event was held for the period");

    // EQ_SET releases held EQEs first, then the new producer index applies
    send_arm(10, 1'b0);
    send_arm(11, 1'b0);
    step(64);
    send_completion(10, 1'b0);
    send_completion(11, 1'b0);
    step(200);
    if (model.eqs[2].observed != 5)
      bench_fail("an EQE left before the period or a fifth event");
    eq_set(2, 16'd0, 16'h1234, 1'b1);
    wait_events(2, 7, 200, at);
    step(100);
    send_arm(12, 1'b0);
    step(64);
    send_completion(12, 1'b0);
    wait_cqes(12, 2, 200);
    cqe_at = cycle;
    wait_events(2, 8, 40, at);

    // period 0: four events at once leave at once
    for (int c = 30; c < 34; c++)
      send_arm(c, 1'b0);
    step(64);
    for (int c = 30; c < 34; c++)
      send_completion(c, 1'b0);
    wait_cqes(33, 1, 200);
    cqe_at = cycle;
    wait_events(4, 4, 4 * 16 + 60, at);
    if (at - cqe_at > RELEASE_CYCLES)
      bench_fail($sformatf("four EQEs with moderation off took %0d cycles after the last CQE", at - cqe_at));

    // solicited only
    send_arm(31, 1'b1);
    step(64);
    send_completion(31, 1'b0);
    step(200);
    if (model.eqs[4].observed != 4)
      bench_fail("an unsolicited completion raised a solicited-only event");
    send_completion(31, 1'b1);
    wait_events(4, 5, 60, at);

    // EVERY EQ ITS OWN PERIOD
    // EQ e holds its events for 12 + 3e tmr_clk cycles of clk_per_tmr() clk
    // cycles each.
    // Two events raised at random times must leave at expiries of the EQ's
    // own timer, so their EQEs lie a whole number of periods apart. The
    // expiry toggle crosses two clk flops and the two clocks have no fixed
    // phase, so we allow 3 cycles either way.
    for (int e = 0; e < 16; e++) begin
      eq_set(e, 16'(12 + 3 * e), $urandom, 1'b1);
      cq_set(160 + e, $urandom, e, 1'b1);
      cq_set(176 + e, $urandom, e, 1'b1);
    end
    wait_replies();
    wait_timer_ready();
    for (int e = 0; e < 16; e++) begin
      real period = (12 + 3 * e) * clk_per_tmr();
      longint unsigned release_at [2];
      real residue;
      for (int n = 0; n < 2; n++) begin
        send_arm(160 + e, 1'b0);
        step(40 + $urandom_range(int'($floor(period)), 0));
        send_completion(160 + e, 1'b0);
        wait_cqes(160 + e, model.cqs[160 + e].observed + 1, 200);
        cqe_at = cycle;
        wait_events(e, model.eqs[e].observed + 1, int'($ceil(period)) + 60, at);
        if (at - cqe_at > period + 40)
          bench_fail($sformatf("EQ %0d held an event %0d cycles on a period of %0.2f", e, at - cqe_at, period));
        release_at[n] = at;
      end
      residue = (release_at[1] - release_at[0]) - period * $floor((release_at[1] - release_at[0]) / period);
      if (residue > 3 && residue < period - 3)
        bench_fail($sformatf("EQ %0d released events %0d cycles apart, not a multiple of its period of %0.2f", e,
                             release_at[1] - release_at[0], period));
    end

    // EVENT QUEUES UNDER PRESSURE
    // An arm behind the producer index raises an event at once, and arms are
    // never merged, so bursts of them fill an EQ's queue. The gaps vary, so
    // that events arrive at every fill level and in the cycle of a release or
    // not. In the second pass every EQ moderates, so that a fifth event
    // releases the four held. Every event gives one EQE.
    for (int pass = 0; pass < 2; pass++) begin
      for (int e = 0; e < 16; e++)
        eq_set(e, pass ? 16'd20 : 16'd0, $urandom, 1'b1);
      wait_replies();
      wait_timer_ready();
      for (int e = 0; e < 16; e++) begin
        int unsigned expected = model.eqs[e].observed;
        for (int n = 0; n < 32; n++) begin
          int unsigned cqn = n % 2 ? 176 + e : 160 + e;
          send_beat(arm_beat(cqn, model.cqs[cqn].observed_pi - 16'd1, 1'b0), 1'b1);
          expected++;
          step($urandom_range(20, 0));
        end
        wait_events(e, expected, 32 * 16 + 400, at);
      end
    end
    drain();
  endtask

  // Lets the reads of one held line go.
  function automatic void release_line(bit [63:0] address);
    held_lines.delete(address);
    foreach (reads[i])
      if (reads[i].address == address)
        reads[i].held = 0;
  endfunction

  task automatic wait_read_pending(bit [63:0] address, int unsigned limit);
    int unsigned waited = 0;
    while (!read_pending(address) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      bench_fail($sformatf("no read of %0h was accepted within %0d cycles", address, limit));
  endtask

  // RUN: WB_OVERTAKE
  // A dirty QP is evicted while its write-back cannot leave, and is picked
  // again at once, so its next pick misses while the write-back waits. The
  // host answers each fill with the writes accepted before it and no later
  // ones. The write-back waits first because hw_ready is low for 40 cycles,
  // then because CQEs at the full record rate fill a hw_ that is ready one
  // cycle in two.
  task automatic run_wb_overtake();
    int unsigned all [$];
    int unsigned victim;
    int unsigned qpn;
    int unsigned writebacks_before;
    longint unsigned seen_at;
    bit evicted;

    setup_registers();
    sample_fills = 1;

    // HW_READY LOW FOR 40 CYCLES
    // Clean QPs at zero credit miss in the victim's set one after another
    // until its write-back stands on hw_. The victim is rung again 0 to 3
    // cycles later and then now and again until hw_ready rises.
    for (int round = 0; round < 4; round++) begin
      victim = qp_in_set(20 + round, 0);
      setup_qp(victim, 4, 16, $urandom, $urandom);
      void'(post(victim, 4));
      all.push_back(victim);
      ring(victim);
      wait_issued(victim, 4, 500);
      wait_sq_quiet('{victim});
      hw_ready_pct = 0;
      evicted = 0;
      for (int k = 1; k < 17 && !evicted; k++) begin
        qpn = qp_in_set(20 + round, k);
        setup_qp(qpn, 0, 0, $urandom, $urandom);
        all.push_back(qpn);
        ring(qpn);
        for (int t = 0; t < (k % 3 == 0 ? 40 : 3) && !evicted; t++) begin
          step(1);
          evicted = hw_valid === 1'b1 && hw_addr == model.ctx_address(victim);
        end
      end
      if (!evicted)
        bench_fail($sformatf("QP %0d was never evicted by sixteen QPs of its set", victim));
      seen_at = cycle;
      void'(post(victim, 4));
      step(round);
      ring(victim);
      while (cycle - seen_at < 40) begin
        step(1);
        if (chance(20))
          ring(victim);
      end
      hw_ready_pct = 100;
      wait_issued(victim, 8, 1000);
    end

    // CQES HOLD HW_
    // The victim is rung every third cycle while clean QPs of its set miss
    // one by one, until it has been written back, so that one of its picks
    // comes right after the eviction.
    for (int c = 0; c < 8; c++) begin
      cq_set(cq_pair(c), $urandom, 0, 1'b1);
      cmp_cqs.push_back(cq_pair(c));
    end
    wait_replies();
    hw_alternate = 1;
    cmp_period = 2;
    cmp_stream = 1;
    for (int round = 0; round < 4; round++) begin
      victim = qp_in_set(24 + round, 0);
      setup_qp(victim, 4, 16, $urandom, $urandom);
      void'(post(victim, 4));
      all.push_back(victim);
      ring(victim);
      wait_issued(victim, 4, 500);
      wait_sq_quiet('{victim});
      writebacks_before = writeback_of.exists(victim) ? writeback_of[victim] : 0;
      void'(post(victim, 8));
      for (int k = 1; k < 17; k++) begin
        if (writeback_of.exists(victim) && writeback_of[victim] > writebacks_before)
          break;
        qpn = qp_in_set(24 + round, k);
        setup_qp(qpn, 0, 0, $urandom, $urandom);
        all.push_back(qpn);
        ring(qpn);
        for (int t = 0; t < 8; t++) begin
          step(3);
          ring(victim);
        end
      end
      if (!writeback_of.exists(victim) || writeback_of[victim] == writebacks_before)
        bench_fail($sformatf("QP %0d was never written back while CQEs held hw_", victim));
      wait_issued(victim, 12, 1000);
    end
    cmp_stream = 0;
    hw_alternate = 0;
    drain();
    check_contexts(all);
    $display("wb_overtake: %0d write-backs, %0d WQEs", model.writebacks, wqe_count);
  endtask

  // RUN: WB_ORDER
  // For each even lock slot s, a miss that evicts a dirty context takes slot
  // s while hw_ready is low, and a second one takes slot s + 1. The first
  // write-back is let go, and a third such miss takes slot s again, so that
  // the write-backs of slots s + 1 and s wait on hw_ in that order. The
  // first of them is let go, and the victim of slot s is rung while its own
  // write-back stands on hw_, so its pick must wait. Then hw_ready rises
  // and every victim is rung again.
  //
  // Slots are taken lowest first, so clean misses in sets 40 to 43 hold the
  // slots below s while each of the three misses is made. A pick replayed
  // behind a held fill keeps the ready tree back until such a burst is
  // rung, and the burst is then picked in row order.
  localparam int WB_ORDER_SLOTS = 6;       // NUM_LOCK_SLOTS of the block

  task automatic run_wb_order();
    int unsigned all [$];
    int unsigned dirty [$];
    int unsigned set;
    int unsigned missing [3];
    int unsigned victim [3];
    int unsigned row;
    int unsigned issued;

    setup_registers();
    for (int slot = 0; slot < WB_ORDER_SLOTS; slot += 2) begin
      // FOUR DIRTY CONTEXTS IN EACH OF THREE SETS
      set = 20 + 3 * slot / 2;
      dirty.delete();
      for (int k = 0; k < 3; k++)
        for (int w = 0; w < 4; w++) begin
          int unsigned qpn = order_qp(set + k, w);
          setup_qp(qpn, 4, 16, $urandom, $urandom);
          void'(post(qpn, 1));
          dirty.push_back(qpn);
          all.push_back(qpn);
          ring(qpn);
        end
      foreach (dirty[i])
        wait_issued(dirty[i], 1, 1000);
      wait_sq_quiet(dirty);

      // SLOT S, THEN SLOT S + 1
      row = 12 * slot;
      hw_ready_pct = 0;
      slot_burst(row, slot, set, missing[0]);
      wait_writeback_on_hw(set, victim[0]);
      slot_burst(row + 8, slot, set + 1, missing[1]);
      step(10);

      // SLOT S AGAIN, BEHIND SLOT S + 1
      let_one_write();
      wait_writeback_on_hw(set + 1, victim[1]);
      slot_burst(row + 16, slot, set + 2, missing[2]);
      step(20);

      // THE VICTIM OF SLOT S WHILE ITS WRITE-BACK WAITS
      let_one_write();
      wait_writeback_on_hw(set + 2, victim[2]);
      issued = model.qp(victim[2]).issued;
      void'(post(victim[2], 1));
      ring(victim[2]);
      wait_db_idle();
      step(40);
      if (model.qp(victim[2]).issued != issued)
        bench_fail($sformatf("QP %0d issued a WQE while its write-back waited on hw_", victim[2]));
      if (hw_valid !== 1'b1 || hw_addr != model.ctx_address(victim[2]))
        bench_fail($sformatf("the write-back of QP %0d left hw_ while hw_ready was low", victim[2]));
      hw_ready_pct = 100;
      wait_issued(victim[2], issued + 1, 500);

      // EVERY VICTIM AGAIN
      for (int k = 0; k < 2; k++) begin
        issued = model.qp(victim[k]).issued;
        void'(post(victim[k], 1));
        ring(victim[k]);
        wait_issued(victim[k], issued + 1, 500);
      end
      for (int k = 0; k < 3; k++)
        all.push_back(missing[k]);
      wait_sq_quiet('{victim[0], victim[1], victim[2]});
    end
    drain();
    check_contexts(all);
    $display("wb_order: %0d write-backs, %0d WQEs", model.writebacks, wqe_count);
  endtask

  // Way w of a set whose contexts are made dirty
  function automatic int unsigned order_qp(int unsigned set, int unsigned way);
    return set + 64 * (240 + way);
  endfunction

  // Clean QPs in sets 40 and up miss in rows row + 1 and on, one for each
  // slot below lower, and then QP qpn of the set given misses, in the row
  // after them. A QP of set 50 in row row holds the picks back meanwhile.
  task automatic slot_burst(int unsigned row, int unsigned lower, int unsigned set, output int unsigned qpn);
    int unsigned blocker = 50 + 64 * row;
    qpn = set + 64 * (row + 1 + lower);
    setup_qp(qpn, 0, 0, $urandom, $urandom);
    if (lower == 0) begin
      ring(qpn);
      wait_read_done(model.ctx_address(qpn), 300);
      return;
    end
    setup_qp(blocker, 0, 0, $urandom, $urandom);
    hold(model.ctx_address(blocker));
    ring(blocker);
    wait_read_pending(model.ctx_address(blocker), 200);
    step(10);
    for (int i = 0; i < lower; i++) begin
      int unsigned filler = 40 + i + 64 * (row + 1 + i);
      setup_qp(filler, 0, 0, $urandom, $urandom);
      ring(filler);
    end
    ring(qpn);
    wait_db_idle();
    step(10);
    release_line(model.ctx_address(blocker));
    wait_read_done(model.ctx_address(qpn), 300);
  endtask

  // Waits until the write-back of one of the four dirty contexts of the set
  // stands on hw_.
  task automatic wait_writeback_on_hw(int unsigned set, output int unsigned qpn);
    qpn = order_qp(set, 0);
    for (int waited = 0; waited < 200; waited++) begin
      for (int w = 0; w < 4; w++)
        if (hw_valid === 1'b1 && hw_addr == model.ctx_address(order_qp(set, w))) begin
          qpn = order_qp(set, w);
          return;
        end
      @(posedge clk);
    end
    bench_fail($sformatf("no write-back of set %0d stood on hw_ within 200 cycles", set));
  endtask

  // One transfer on hw_ while hw_ready_pct holds it low.
  task automatic let_one_write();
    int unsigned count = hw_count;
    hw_grants = 1;
    for (int waited = 0; hw_count == count; waited++) begin
      if (waited > 200) begin
        bench_fail("hw_ took no write within 200 cycles of its grant");
        return;
      end
      @(posedge clk);
    end
  endtask

  // RUN: EVICT_HIT
  // A dirty QP V shares its set with three clean QPs at zero credit. Each
  // attempt rings a fresh clean QP N, whose miss takes one of the four ways,
  // and rings V 0 to 3 cycles later. V is the only dirty context of the set,
  // so its write-back shows that N took its way, and a write-back without
  // V's new pick shows that the pick came after N's miss. That pick hits a
  // way that N's miss holds and must wait until N's fill is written, which
  // the host holds back (first variant) or answers after 80 cycles
  // (second). Then V misses and is filled again.
  task automatic run_evict_hit();
    int unsigned all [$];
    int unsigned victim;
    int unsigned newcomer;
    int unsigned issued;
    int unsigned writebacks;
    int unsigned caught;
    int unsigned next;
    bit [15:0] fetch;

    setup_registers();
    sample_fills = 1;
    for (int variant = 0; variant < 2; variant++) begin
      int unsigned set = 30 + variant;
      victim = qp_in_set(set, 0);
      setup_qp(victim, 5, 32, $urandom, $urandom);
      void'(post(victim, 2));
      all.push_back(victim);
      ring(victim);
      wait_issued(victim, 2, 500);
      wait_sq_quiet('{victim});
      for (int k = 1; k < 4; k++) begin
        int unsigned qpn = qp_in_set(set, k);
        setup_qp(qpn, 0, 0, $urandom, $urandom);
        all.push_back(qpn);
        ring(qpn);
        step(40);
      end

      caught = 0;
      next = 4;
      for (int attempt = 0; attempt < 28 && caught < 4; attempt++) begin
        newcomer = qp_in_set(set, next++);
        setup_qp(newcomer, 0, 0, $urandom, $urandom);
        all.push_back(newcomer);
        void'(post(victim, 1));
        issued = model.qp(victim).issued;
        fetch = model.qp(victim).fetch;
        writebacks = writeback_of.exists(victim) ? writeback_of[victim] : 0;
        if (variant == 0)
          hold(model.ctx_address(newcomer));
        else
          read_latency = 80;
        ring(newcomer);
        step(attempt % 4);
        ring(victim);
        step(60);
        if (writeback_of.exists(victim) && writeback_of[victim] > writebacks &&
            writeback_image[victim][79:64] == fetch) begin
          caught++;
          if (model.qp(victim).issued != issued)
            bench_fail($sformatf("QP %0d issued a WQE while the miss of QP %0d held its way", victim, newcomer));
        end
        release_line(model.ctx_address(newcomer));
        read_latency = 12;
        wait_issued(victim, issued + 1, 1000);
        wait_sq_quiet('{victim});
      end
      $display("evict_hit: QP %0d picked again %0d times while a miss held its way", victim, caught);
      if (caught == 0)
        bench_fail($sformatf("no miss took the way of QP %0d while it was picked again", victim));
    end
    drain();
    check_contexts(all);
  endtask

  // RUN: REWIND_CREDIT
  // A QP with credit 1 and WQE k not posted is rung, and the pick fetches k
  // and takes the last credit. The host posts k and rings while that read is
  // held, so the doorbell's own pick finds zero credit. The read then returns
  // k as unposted, and the rewind gives the credit back. WQE k must leave
  // with no further doorbell or credit. Odd rounds start with the context
  // cached, and the hold after the doorbell grows each round.
  task automatic run_rewind_credit();
    int unsigned all [$];
    int unsigned qpn;
    int unsigned fetched;
    bit [63:0] address;

    setup_registers();
    for (int round = 0; round < 8; round++) begin
      qpn = qp_in_set(50 + round, 0);
      setup_qp(qpn, 3, 1, $urandom, $urandom);
      all.push_back(qpn);
      if (round % 2) begin
        ring(qpn);
        wait_sq_quiet('{qpn});
      end
      address = model.qp(qpn).slot(model.qp(qpn).fetch);
      hold(address);
      hold_sampled = 1;
      ring(qpn);
      wait_read_pending(address, 200);
      fetched = fetch_count(qpn);
      void'(post(qpn, 1));
      ring(qpn);
      step(40 + 8 * round);
      if (fetch_count(qpn) != fetched)
        bench_fail($sformatf("QP %0d fetched again at zero credit", qpn));
      release_all();
      hold_sampled = 0;
      wait_issued(qpn, 1, 500);
      if (model.qp(qpn).issued != 1)
        bench_fail($sformatf("QP %0d left WQE %0d behind after the rewind returned its credit", qpn,
                             model.qp(qpn).fetch));
    end
    drain();
    check_contexts(all);
  endtask

  // RUN: EVENT_STORM
  // 100 armed CQs on EQ 0 get one record each at the full cmp_ rate, first
  // with a period of 1,000 tmr_clk cycles (10 us, 8,000 cycles at 1.25 ns)
  // and then with moderation off. Every event gets exactly one EQE, and the
  // records never wait for events. The EQ holds at most four events for its
  // timer, so with moderation on at most four EQEs are still missing shortly
  // after the last CQE, and they follow at the next expiry. With moderation
  // off none is missing then.
  //
  // Then each EQ in turn gets 14 events while hw_ready is low. Each arm
  // carries a consumer index one behind its CQ, so it raises its event at
  // once and no CQE is needed. Four EQEs leave the queue for the output
  // stages before it stops, and the engine takes no arm once an EQ holds
  // seven, but the arm taken in the cycle before still arrives, so the queue
  // fills to eight. A lost or misplaced event then shows as an EQE with the
  // wrong CQ, since every arm of one EQ names a CQ of its own.
  localparam int STORM_SETTLE = 40;
  localparam int DEEP_ARMS = 14;
  localparam int DEEP_HOLD = 60;

  function automatic int unsigned deep_cq(int unsigned eqn, int unsigned k);
    return 200 + eqn * DEEP_ARMS + k;
  endfunction

  task automatic run_event_storm();
    int unsigned cqs [$];
    real rates [2];
    longint unsigned start;
    longint unsigned at;
    int unsigned eqes_before;
    int unsigned missing;

    setup_registers(4, 7);
    eq_set(0, 16'd1000, $urandom, 1'b1);
    for (int k = 0; k < 100; k++) begin
      cq_set(100 + k, $urandom, 0, 1'b1);
      cqs.push_back(100 + k);
    end
    wait_replies();
    wait_timer_ready();

    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        eq_set(0, 16'd0, $urandom, 1'b1);
        wait_replies();
      end
      foreach (cqs[i])
        send_arm(cqs[i], 1'b0);
      wait_db_idle();
      step(100);

      eqes_before = model.eqs[0].observed;
      cmp_fires = 0;
      foreach (cqs[i])
        send_completion(cqs[i], chance(50));
      start = cycle;
      while ((cmp_queue.size() > 0 || cmp_valid) && cycle - start < 2000)
        step(1);
      rates[pass] = rate(cmp_fires - 1, cmp_last_fire - cmp_first_fire);
      wait_cqes(cqs[cqs.size() - 1], 1, 200);
      step(STORM_SETTLE);
      missing = cqs.size() - (model.eqs[0].observed - eqes_before);
      $display("event_storm: period %0d, %0d records at %0.4f a cycle, %0d EQEs missing %0d cycles after the last CQE",
               pass ? 0 : 1000, cmp_fires, rates[pass], missing, STORM_SETTLE);
      if (missing > (pass ? 0 : 4))
        bench_fail($sformatf("%0d EQEs still missing %0d cycles after the storm's last CQE with period %0d", missing,
                             STORM_SETTLE, pass ? 0 : 1000));
      wait_events(0, eqes_before + cqs.size(), int'($ceil(1000 * clk_per_tmr())) + 200, at);
      step(200);
      if (model.eqs[0].observed - eqes_before != cqs.size())
        bench_fail($sformatf("%0d EQEs for %0d events", model.eqs[0].observed - eqes_before, cqs.size()));
    end

    // DEEP QUEUES
    for (int e = 1; e < 16; e++)
      eq_set(e, 16'd0, $urandom, 1'b1);
    for (int e = 0; e < 16; e++)
      for (int k = 0; k < DEEP_ARMS; k++)
        cq_set(deep_cq(e, k), $urandom, e, 1'b1);
    wait_replies();
    for (int e = 0; e < 16; e++) begin
      eqes_before = model.eqs[e].observed;
      hw_ready_pct = 0;
      step(2);
      for (int k = 0; k < DEEP_ARMS; k++) begin
        int unsigned cqn = deep_cq(e, k);
        send_beat(arm_beat(cqn, model.cqs[cqn].pi - 16'd1, 1'b0), 1'b1);
      end
      step(DEEP_HOLD);
      if (model.eqs[e].observed != eqes_before)
        bench_fail($sformatf("EQ %0d wrote an EQE while hw_ready was low", e));
      hw_ready_pct = 100;
      wait_events(e, eqes_before + DEEP_ARMS, 300, at);
    end
    wait_db_idle();
    step(100);
    $display("event_storm: %0d events raised on each EQ while hw_ready was low, %0d EQEs in all", DEEP_ARMS,
             model.eqes);

    $display("FIGURE cqes_per_cycle_event_storm %0.4f", rates[0] < rates[1] ? rates[0] : rates[1]);
    drain();
    foreach (rates[pass])
      if (rates[pass] < 0.49)
        bench_fail($sformatf("%0.4f records a cycle during the storm with period %0d, the engine takes 0.5",
                             rates[pass], pass ? 0 : 1000));
  endtask

  // RUN: HW_SLOW
  // hw_ready is high every other cycle and a record waits on cmp_ in every
  // cycle, so CQEs alone could fill hw_. Beside them run replies to READ_REG
  // and QP_CREDIT, EQEs of armed CQs, and write-backs of five QPs in each
  // of four sets that keep evicting one another.
  //
  // Bounds. Once at the head of its queue, a reply, EQE or write-back waits
  // behind at most two CQEs and two writes of the other sources, so it is
  // the fifth transfer at the latest, and two more may already stand in the
  // output register and its spare. Seven transfers take 14 cycles at this
  // hw_ready. A reply to READ_REG is at the head once its packet is decoded,
  // and the decoder takes it once the reply before it has left.
  // A write-back is taken at its miss, before the fill read, and is at the
  // head once the write-back before it has left. One CQ of each EQ is armed
  // again after each EQE, so at most four EQEs are queued. An EQE is offered
  // once the two CQEs at most that were ahead of it at its pick have left,
  // and then waits behind the other three, five transfers each. We allow 40
  // cycles from the packet's last beat and from the later of the fill read
  // and the previous write-back, and 64 from the CQE.
  localparam int REPLY_BOUND = 40;
  localparam int WRITEBACK_BOUND = 40;
  localparam int EQE_BOUND = 64;

  task automatic run_hw_slow();
    int unsigned qpns [$];
    int unsigned replies_before;
    int unsigned eqes_before;
    int unsigned eqe_delay;
    longint unsigned start;

    setup_registers();
    for (int e = 0; e < 4; e++)
      eq_set(e, 16'd0, $urandom, 1'b1);
    for (int k = 0; k < 16; k++) begin
      cq_set(cq_pair(k), $urandom, k % 4, 1'b1);
      cmp_cqs.push_back(cq_pair(k));
      if (k < 4)
        arm_policy[cq_pair(k)] = ARM_AFTER_EQE;
    end
    wait_replies();
    for (int k = 0; k < 4; k++)
      send_arm(cq_pair(k), 1'b0);

    for (int s = 40; s < 44; s++) begin
      wb_sets[s] = 0;
      for (int k = 0; k < 5; k++) begin
        int unsigned qpn = qp_in_set(s, k);
        setup_qp(qpn, 5, 32, $urandom, $urandom);
        void'(post(qpn, 16));
        post_budget[qpn] = 100000;
        return_credit(qpn, 16);
        qpns.push_back(qpn);
      end
    end
    wait_replies();
    replies_before = model.replies_seen;
    eqes_before = model.eqes;
    reply_latency_max = 0;
    stream_qps = qpns;
    db_stream = 1;
    hw_alternate = 1;
    cmp_period = 2;
    cmp_stream = 1;
    start = cycle;
    while (cycle - start < 3000) begin
      send_config(CMD_READ_REG, $urandom_range(6, 0), 64'd0);
      step(30);
    end
    stop_traffic();
    foreach (arm_policy[c])
      arm_policy[c] = ARM_NONE;
    ring_all(qpns);
    drain();

    eqe_delay = 0;
    for (int e = 0; e < 4; e++)
      if (model.eqs[e].delay_max > eqe_delay)
        eqe_delay = model.eqs[e].delay_max;
    $display("hw_slow: %0d replies, %0d write-backs, %0d EQEs, %0d CQEs", model.replies_seen - replies_before,
             model.writebacks, model.eqes - eqes_before, model.cqes);
    $display("hw_slow: longest wait %0d cycles for a reply, %0d for a write-back, %0d for an EQE",
             reply_latency_max, wb_delay_max, eqe_delay);
    if (reply_latency_max > REPLY_BOUND)
      bench_fail($sformatf("a reply left %0d cycles after its packet, the bound is %0d", reply_latency_max,
                           REPLY_BOUND));
    if (wb_delay_max > WRITEBACK_BOUND)
      bench_fail($sformatf("a write-back left %0d cycles after the fill read of its miss, the bound is %0d",
                           wb_delay_max, WRITEBACK_BOUND));
    if (eqe_delay > EQE_BOUND)
      bench_fail($sformatf("an EQE left %0d cycles after its CQE, the bound is %0d", eqe_delay, EQE_BOUND));
    foreach (wb_sets[s])
      if (wb_owed[s].size() > 0 || wb_early[s] > 0)
        bench_fail($sformatf("set %0d: %0d fills into the full set and %0d write-backs do not pair up", s,
                             wb_sets[s] > 4 ? wb_sets[s] - 4 : 0, writebacks_in_set(s)));
    if (model.replies_seen - replies_before < 80)
      bench_fail($sformatf("only %0d replies while hw_ was slow", model.replies_seen - replies_before));
    if (model.writebacks < 20)
      bench_fail($sformatf("only %0d write-backs while hw_ was slow", model.writebacks));
    if (model.eqes - eqes_before < 40)
      bench_fail($sformatf("only %0d EQEs while hw_ was slow", model.eqes - eqes_before));
  endtask

  function automatic int unsigned writebacks_in_set(int unsigned set);
    int unsigned count = 0;
    foreach (writeback_of[q])
      if (q % 64 == set)
        count += writeback_of[q];
    return count;
  endfunction

  // RUN: ARM_MACRO
  // Records rotate over eight even CQs at the full cmp_ rate, so each misses
  // the CQ-state cache and evicts a changed entry, and macro 0 is busy in
  // every cycle. Every tenth db_ slot carries an arm of another even CQ,
  // which must read that macro, and every even slot an SQ doorbell. Next the
  // arms go to odd CQs instead. Such an arm reads the idle macro 1, but it
  // evicts a changed even entry, whose write to macro 0 costs a record slot
  // all the same. Then CQ_SETs of other even CQs come every 20 cycles.
  // Refused once, an arm or CQ_SET goes ahead of the next record, so db_
  // takes every beat and a CQ_SET is applied within two record slots. Its
  // reply then waits behind at most two CQEs and two other writes. We allow
  // 64 cycles from the packet's last beat to its reply.
  localparam int CQ_SET_BOUND = 64;

  task automatic run_arm_macro();
    int unsigned qpns [$];
    longint unsigned start;
    int unsigned valid_start;
    int unsigned fires_start;
    int unsigned cqes_start;
    int unsigned arms_start;
    int unsigned idle_cqs [$];
    real doorbell_rate;
    real cqe_rate;
    real config_rate;
    real idle_doorbell_rate;
    real idle_cqe_rate;
    real idle_cqe_bound;

    setup_registers();
    eq_set(0, 16'd0, $urandom, 1'b1);
    for (int k = 0; k < 8; k++) begin
      cq_set(2 + 2 * k, $urandom, 0, 1'b1);
      cmp_cqs.push_back(2 + 2 * k);
    end
    for (int k = 0; k < 16; k++) begin
      cq_set(100 + 2 * k, $urandom, 0, 1'b1);
      arm_cqs.push_back(100 + 2 * k);
      cq_set(101 + 2 * k, $urandom, 0, 1'b1);
      idle_cqs.push_back(101 + 2 * k);
    end
    wait_replies();
    for (int i = 0; i < 64; i++) begin
      int unsigned qpn = qp_in_set(i, 0);
      setup_qp(qpn, 5, 32, $urandom, $urandom);
      void'(post(qpn, 16));
      post_budget[qpn] = 100000;
      qpns.push_back(qpn);
    end
    stream_qps = qpns;
    cmp_rotate = 1;
    cmp_period = 2;
    cmp_stream = 1;
    db_pattern = 1;

    step(400);
    start = cycle;
    valid_start = db_valid_cycles;
    fires_start = db_fires;
    cqes_start = model.cqes;
    step(2000);
    doorbell_rate = rate(db_fires - fires_start, db_valid_cycles - valid_start);
    cqe_rate = rate(model.cqes - cqes_start, cycle - start);
    $display("FIGURE doorbells_per_cycle_arm_macro %0.4f", doorbell_rate);
    $display("FIGURE cqes_per_cycle_arm_macro %0.4f", cqe_rate);
    $display("arm_macro: %0d arms and %0d SQ doorbells in %0d cycles", arm_turn, stream_next, cycle - start);

    // ARMS TO THE IDLE MACRO
    // The rate is half a CQE a cycle less one record slot for each arm.
    arm_cqs = idle_cqs;
    step(200);
    start = cycle;
    valid_start = db_valid_cycles;
    fires_start = db_fires;
    cqes_start = model.cqes;
    arms_start = arm_turn;
    step(2000);
    idle_doorbell_rate = rate(db_fires - fires_start, db_valid_cycles - valid_start);
    idle_cqe_rate = rate(model.cqes - cqes_start, cycle - start);
    idle_cqe_bound = 0.5 - rate(arm_turn - arms_start, cycle - start) - 0.01;
    $display("FIGURE cqes_per_cycle_arm_idle_macro %0.4f", idle_cqe_rate);
    $display("FIGURE doorbells_per_cycle_arm_idle_macro %0.4f", idle_doorbell_rate);
    $display("arm_macro: %0d arms of odd CQs in %0d cycles, at least %0.4f CQEs a cycle due", arm_turn - arms_start,
             cycle - start, idle_cqe_bound);

    // CQ_SET ON THE BUSY MACRO
    arm_cqs.delete();
    reply_wait_max = 0;
    valid_start = db_valid_cycles;
    fires_start = db_fires;
    for (int k = 0; k < 16; k++) begin
      cq_set(140 + 2 * k, $urandom, 0, 1'b1);
      step(20);
    end
    wait_replies();
    config_rate = rate(db_fires - fires_start, db_valid_cycles - valid_start);
    $display("arm_macro: db_ took %0.4f of the beats offered with CQ_SETs, replies at most %0d cycles after them",
             config_rate, reply_wait_max);

    stop_traffic();
    ring_all(qpns);
    drain();
    if (doorbell_rate < 0.99)
      bench_fail($sformatf("db_ took %0.4f of the beats offered while arms waited for the CQ macro",
                           doorbell_rate));
    if (cqe_rate < 0.39)
      bench_fail($sformatf("%0.4f CQEs per cycle, the specification gives 0.4 for an arm every ten cycles",
                           cqe_rate));
    if (idle_doorbell_rate < 0.99)
      bench_fail($sformatf("db_ took %0.4f of the beats offered while arms of the idle macro waited",
                           idle_doorbell_rate));
    if (idle_cqe_rate < idle_cqe_bound)
      bench_fail($sformatf("%0.4f CQEs per cycle with arms of the idle macro, the specification gives %0.4f",
                           idle_cqe_rate, idle_cqe_bound + 0.01));
    if (config_rate < 0.99)
      bench_fail($sformatf("db_ took %0.4f of the beats offered while CQ_SETs waited for the CQ macro",
                           config_rate));
    if (reply_wait_max > CQ_SET_BOUND)
      bench_fail($sformatf("a CQ_SET was answered %0d cycles after its packet, the bound is %0d", reply_wait_max,
                           CQ_SET_BOUND));
  endtask

  // RUN: PAIRED_CQ
  // The host gives QP k the CQs 2k for its sends and 2k + 1 for its
  // receives. Records come at the full cmp_ rate over 48 such pairs, chosen
  // at random, and in every group of four records one goes to a send CQ and
  // three to receive CQs, so most records miss the CQ-state cache. The host
  // arms every CQ once and then again after every eighth CQE it sees, with
  // its consumer index caught up. SQ doorbells take every db_ slot that an
  // arm leaves free.
  //
  // Bound. CQ n is held in the macro given by the parity of n, so the
  // two CQs of a pair lie in different macros and the receive CQs spread
  // over both. The records then keep neither macro busy, the arms cost no
  // record slot, and we require 0.5 CQE a cycle less 0.01.
  localparam int PAIRS = 48;
  localparam int REARM_CQES = 8;
  localparam real PAIRED_CQE_BOUND = 0.49;

  int unsigned     paired_records = 0;
  int unsigned     send_place = 0;          // of the send record in its group of four
  int unsigned     paired_arms = 0;
  int unsigned     rearm_at [int unsigned]; // CQEs seen when the CQ is armed again
  int unsigned     recent_cqs [$];          // four-entry LRU replay of the records
  int unsigned     recent_misses = 0;

  function automatic void paired_record(int unsigned pair, bit receive);
    bit [127:0] record = completion_record(2 * pair + receive, chance(30));
    int found = -1;
    record[13:0] = pair;
    cmp_queue.push_back(record);
    paired_records++;
    foreach (recent_cqs[i])
      if (recent_cqs[i] == 2 * pair + receive)
        found = i;
    if (found < 0)
      recent_misses++;
    else
      recent_cqs.delete(found);
    recent_cqs.push_front(2 * pair + receive);
    if (recent_cqs.size() > 4)
      void'(recent_cqs.pop_back());
  endfunction

  // records and re-arms, cycle by cycle
  task automatic paired_traffic(int unsigned cycles);
    int unsigned cqes_seen = model.cqes;
    repeat (cycles) begin
      while (cmp_queue.size() < 2) begin
        if (paired_records % 4 == 0)
          send_place = $urandom_range(3, 0);
        paired_record($urandom_range(PAIRS - 1, 0), paired_records % 4 != send_place);
      end
      if (model.cqes != cqes_seen) begin
        cqes_seen = model.cqes;
        foreach (rearm_at[c])
          if (model.cqs[c].observed >= rearm_at[c]) begin
            send_arm(c, 1'b0);
            rearm_at[c] += REARM_CQES;
            paired_arms++;
          end
      end
      step(1);
    end
  endtask

  task automatic run_paired_cq();
    int unsigned qpns [$];
    longint unsigned start;
    int unsigned valid_start;
    int unsigned fires_start;
    int unsigned cqes_start;
    int unsigned eqes_start;
    int unsigned arms_start;
    int unsigned records_start;
    int unsigned misses_start;
    real doorbell_rate;
    real cqe_rate;

    paired_records = 0;
    paired_arms = 0;
    rearm_at.delete();
    recent_cqs.delete();
    recent_misses = 0;

    setup_registers();
    for (int e = 0; e < 16; e++)
      eq_set(e, 16'd0, $urandom, 1'b1);
    for (int c = 0; c < 2 * PAIRS; c++)
      cq_set(c, $urandom, c % 16, 1'b1);
    wait_replies();

    // The first re-arm comes after one to eight CQEs, as for a host that
    // has been running, so the arms do not arrive in bursts.
    for (int c = 0; c < 2 * PAIRS; c++) begin
      send_arm(c, 1'b0);
      rearm_at[c] = $urandom_range(REARM_CQES, 1);
    end
    wait_db_idle();

    for (int i = 0; i < 128; i++) begin
      int unsigned qpn = qp_in_set(i % 64, i / 64);
      setup_qp(qpn, 5, 32, $urandom, $urandom);
      void'(post(qpn, 16));
      post_budget[qpn] = 100000;
      qpns.push_back(qpn);
    end
    stream_qps = qpns;
    db_stream = 1;

    paired_traffic(1000);
    start = cycle;
    valid_start = db_valid_cycles;
    fires_start = db_fires;
    cqes_start = model.cqes;
    eqes_start = model.eqes;
    arms_start = paired_arms;
    records_start = paired_records;
    misses_start = recent_misses;
    paired_traffic(4000);
    doorbell_rate = rate(db_fires - fires_start, db_valid_cycles - valid_start);
    cqe_rate = rate(model.cqes - cqes_start, cycle - start);
    $display("FIGURE cqes_per_cycle_paired_cq %0.4f", cqe_rate);
    $display("FIGURE doorbells_per_cycle_paired_cq %0.4f", doorbell_rate);
    $display("paired_cq: %0d arms and %0d EQEs in %0d cycles, %0.4f of the records miss a four-entry LRU",
             paired_arms - arms_start, model.eqes - eqes_start, cycle - start,
             rate(recent_misses - misses_start, paired_records - records_start));
    $display("paired_cq: at least %0.4f CQEs a cycle due", PAIRED_CQE_BOUND);

    stop_traffic();
    ring_all(qpns);
    drain();
    if (doorbell_rate < 0.99)
      bench_fail($sformatf("db_ took %0.4f of the beats offered while paired CQs were armed", doorbell_rate));
    if (cqe_rate < PAIRED_CQE_BOUND)
      bench_fail($sformatf("%0.4f CQEs per cycle over paired CQs, the bound is %0.4f", cqe_rate,
                           PAIRED_CQE_BOUND));
  endtask

  // RUN: ONE_MACRO
  // Records rotate at the full cmp_ rate over eight CQs held in one macro,
  // so each misses the CQ-state cache and the macro is busy in every cycle.
  // Every tenth db_ slot carries an arm of one of 16 other CQs of that
  // macro, none of them cached, and every even slot an SQ doorbell. Each arm
  // takes a record slot, so we require 0.5 CQE a cycle less the arm rate,
  // less 0.01. Of the two CQs of pair k, macro_cq gives the one held in the
  // wanted macro.
  function automatic int unsigned macro_cq(int unsigned pair, bit macro);
    bit [7:0] bits = 8'(pair);
    return 2 * pair + int'(^bits ^ macro);
  endfunction

  task automatic run_one_macro();
    int unsigned qpns [$];
    longint unsigned start;
    int unsigned valid_start;
    int unsigned fires_start;
    int unsigned cqes_start;
    int unsigned arms_start;
    real doorbell_rate;
    real cqe_rate;
    real cqe_bound;

    setup_registers();
    eq_set(0, 16'd0, $urandom, 1'b1);
    for (int k = 0; k < 8; k++) begin
      cq_set(macro_cq(8 + k, 1'b1), $urandom, 0, 1'b1);
      cmp_cqs.push_back(macro_cq(8 + k, 1'b1));
    end
    for (int k = 0; k < 16; k++) begin
      cq_set(macro_cq(40 + k, 1'b1), $urandom, 0, 1'b1);
      arm_cqs.push_back(macro_cq(40 + k, 1'b1));
    end
    wait_replies();
    for (int i = 0; i < 64; i++) begin
      int unsigned qpn = qp_in_set(i, 0);
      setup_qp(qpn, 5, 32, $urandom, $urandom);
      void'(post(qpn, 16));
      post_budget[qpn] = 100000;
      qpns.push_back(qpn);
    end
    stream_qps = qpns;
    cmp_rotate = 1;
    cmp_period = 1;
    cmp_stream = 1;
    db_pattern = 1;

    step(400);
    start = cycle;
    valid_start = db_valid_cycles;
    fires_start = db_fires;
    cqes_start = model.cqes;
    arms_start = arm_turn;
    step(3000);
    doorbell_rate = rate(db_fires - fires_start, db_valid_cycles - valid_start);
    cqe_rate = rate(model.cqes - cqes_start, cycle - start);
    cqe_bound = 0.5 - rate(arm_turn - arms_start, cycle - start) - 0.01;
    $display("FIGURE cqes_per_cycle_one_macro %0.4f", cqe_rate);
    $display("FIGURE doorbells_per_cycle_one_macro %0.4f", doorbell_rate);
    $display("one_macro: %0d arms in %0d cycles, at least %0.4f CQEs a cycle due", arm_turn - arms_start,
             cycle - start, cqe_bound);

    stop_traffic();
    ring_all(qpns);
    drain();
    if (doorbell_rate < 0.99)
      bench_fail($sformatf("db_ took %0.4f of the beats offered while arms waited for the CQ macro",
                           doorbell_rate));
    if (cqe_rate < cqe_bound)
      bench_fail($sformatf("%0.4f CQEs per cycle with records and arms on one CQ macro, the bound is %0.4f",
                           cqe_rate, cqe_bound));
  endtask

  // RUN: CQ_ROWS
  // For each macro and each row bit, a pair of CQs of that macro whose rows
  // differ in that bit alone. Each round sends a record to the first CQ of
  // every pair and then to the second, so 31 other CQs come between two
  // records of one CQ. Every record then misses the CQ-state cache and reads
  // the macro, and the state it leaves has been written back long before its
  // next record. The CQs of a pair get producer indices 4 to 12 apart and
  // different EQs, so two CQs that share a row give a CQE at the wrong place
  // or with the wrong index. Each CQ is armed before the first round and
  // again halfway, so its state also carries an armed bit and an EQN.
  localparam int ROW_ROUNDS = 8;

  function automatic int unsigned row_cq(bit [7:0] row, bit macro);
    return 2 * int'(row) + int'(^row ^ macro);
  endfunction

  task automatic run_cq_rows();
    int unsigned firsts [$];
    int unsigned seconds [$];
    int unsigned row_cqs [$];
    bit          used [0:1][0:255];
    int unsigned records = 0;
    int unsigned upper = 0;
    longint unsigned start;

    setup_registers();
    for (int e = 0; e < 16; e++)
      eq_set(e, 16'd0, $urandom, 1'b1);

    // PAIRS
    // Rows are taken in a fixed scatter, skipping any that an earlier pair
    // of the macro holds.
    for (int k = 0; k < 8; k++)
      for (int m = 0; m < 2; m++) begin
        bit [7:0] row = 8'(37 * (8 * m + k) + 11);
        bit [7:0] partner;
        bit [15:0] pi = $urandom;
        int unsigned eqn = $urandom_range(15, 0);
        while (used[m][row] || used[m][row ^ (8'd1 << k)])
          row++;
        partner = row ^ (8'd1 << k);
        used[m][row] = 1;
        used[m][partner] = 1;
        firsts.push_back(row_cq(row, m));
        seconds.push_back(row_cq(partner, m));
        cq_set(row_cq(row, m), pi, eqn, 1'b1);
        cq_set(row_cq(partner, m), pi + 16'($urandom_range(12, 4)), (eqn + $urandom_range(15, 1)) % 16, 1'b1);
        if (trace)
          $display("cq_rows: macro %0d bit %0d rows %0d and %0d, CQs %0d and %0d", m, k, row, partner,
                   row_cq(row, m), row_cq(partner, m));
      end
    row_cqs = {firsts, seconds};
    foreach (row_cqs[i])
      if (row_cqs[i] >= 256)
        upper++;
    wait_replies();

    // RECORDS
    start = cycle;
    for (int round = 0; round < ROW_ROUNDS; round++) begin
      if (round % (ROW_ROUNDS / 2) == 0) begin
        foreach (row_cqs[i])
          wait_cqes(row_cqs[i], round, 4000);
        foreach (row_cqs[i])
          send_arm(row_cqs[i], 1'b0);
        wait_db_idle();
        step(20);
      end
      foreach (row_cqs[i]) begin
        send_completion(row_cqs[i], chance(30));
        records++;
      end
    end

    drain();
    $display("cq_rows: %0d pairs (%0d CQs above 255), %0d records, %0d CQEs, %0d EQEs in %0d cycles",
             firsts.size(), upper, records, model.cqes, model.eqes, cycle - start);
    if (model.cqes != records)
      bench_fail($sformatf("%0d CQEs for %0d records over the row pairs", model.cqes, records));
    if (model.eqes != 2 * row_cqs.size())
      bench_fail($sformatf("%0d EQEs for two arms of each of %0d CQs", model.eqes, row_cqs.size()));
  endtask

  // ORDER-FREE WINDOW
  // A record and an arm or CQ_SET of one CQ may be applied in either order,
  // whatever their order on the ports, and with an armed CQ or a CQ_SET the
  // outcome depends on it. The model applies them in port order, so while a
  // window is open the records, arms and CQ_SETs of its CQ are held from the
  // model, and so are that CQ's CQEs, every EQE and every reply. Once the
  // traffic has settled, each order that keeps the records in their order
  // and the doorbells in theirs is tried on a scratch model. The first one
  // that gives exactly the CQEs written and the count of EQEs on each EQ is
  // applied to the model, which then checks the held writes in the order
  // they were written. A record whose CQE was written before a doorbell was
  // taken stays ahead of it, and a record taken after a CQ_SET's reply stays
  // behind it.
  localparam int MEET_SETTLE = 40;
  localparam int MEET_LIMIT = 3000;

  qps_ref          scratch;
  int unsigned     meet_positions [$];    // records ahead of each doorbell
  int unsigned     meet_held = 0;         // records of the last window
  int unsigned     meet_pool [$];         // CQs the windows are opened on, EQ 1
  int unsigned     meet_fillers [$];      // never armed, EQ 0
  int unsigned     meet_spares [$];       // armed at their producer index, never recorded

  function automatic void meet_clear();
    meet_records.delete();
    meet_record_at.delete();
    meet_ops.delete();
    meet_payloads.delete();
    meet_op_at.delete();
    meet_reply_at.delete();
    meet_second = 0;
    meet_addresses.delete();
    meet_data.delete();
    meet_write_at.delete();
  endfunction

  function automatic bit meet_takes_beat(bit [63:0] data, bit last);
    if (meet_cq < 0)
      return 0;
    if (meet_second) begin
      meet_second = 0;
      meet_ops.push_back(meet_first);
      meet_payloads.push_back(data);
      meet_op_at.push_back(cycle);
      return 1;
    end
    if (db_beats != 1)
      return 0;
    if (last && data[63:60] == 4'h2 && data[8:0] == meet_cq) begin
      meet_ops.push_back(data);
      meet_payloads.push_back(64'd0);
      meet_op_at.push_back(cycle);
      return 1;
    end
    if (!last && data[63:60] == 4'h8 && data[59:56] == CMD_CQ_SET && data[15:0] == meet_cq) begin
      meet_first = data;
      meet_second = 1;
      return 1;
    end
    return 0;
  endfunction

  function automatic bit meet_is_cqe(bit [63:0] address);
    bit [3:0] log = model.regs[REG_CQ_LOG][3:0];
    if (!model.in_region(address, model.regs[REG_CQ_BASE], (64'd512 << log) * 32))
      return 0;
    return ((address - model.regs[REG_CQ_BASE]) >> 5) >> log == meet_cq;
  endfunction

  function automatic int meet_eqn(bit [63:0] address);
    bit [3:0] log = model.regs[REG_EQ_LOG][3:0];
    if (!model.in_region(address, model.regs[REG_EQ_BASE], (64'd16 << log) * 32))
      return -1;
    return int'(((address - model.regs[REG_EQ_BASE]) >> 5) >> log);
  endfunction

  function automatic bit meet_takes_write(bit [63:0] address, bit [255:0] data);
    bit [3:0] reply_log = model.regs[REG_REPLY_LOG][3:0];
    bit reply;
    if (meet_cq < 0)
      return 0;
    reply = model.in_region(address, model.regs[REG_REPLY_BASE], 64'd32 << reply_log);
    if (!reply && !meet_is_cqe(address) && meet_eqn(address) < 0)
      return 0;
    if (reply)
      meet_reply_at.push_back(cycle);
    meet_addresses.push_back(address);
    meet_data.push_back(data);
    meet_write_at.push_back(cycle);
    meet_last_write = cycle;
    return 1;
  endfunction

  // The scratch model starts from the model's state of the CQ and its EQs.
  function automatic void scratch_load();
    qps_cq from = model.cqs[meet_cq];
    qps_cq to = scratch.cqs[meet_cq];
    scratch.regs = model.regs;
    scratch.packet.delete();
    scratch.replies.delete();
    to.pi = from.pi;
    to.ci = from.ci;
    to.eqn = from.eqn;
    to.armed = from.armed;
    to.solicited = from.solicited;
    to.enable = from.enable;
    to.expected.delete();
    to.generated = from.generated;
    to.observed = from.observed;
    to.observed_pi = from.observed_pi;
    foreach (scratch.eqs[e]) begin
      scratch.eqs[e].enable = model.eqs[e].enable;
      scratch.eqs[e].due.delete();
    end
  endfunction

  function automatic void meet_apply(qps_ref target);
    for (int i = 0; i <= meet_records.size(); i++) begin
      foreach (meet_ops[k])
        if (meet_positions[k] == i) begin
          if (meet_ops[k][63:60] == 4'h2) begin
            target.db_beat(meet_ops[k], 1'b1);
          end else begin
            target.db_beat(meet_ops[k], 1'b0);
            target.db_beat(meet_payloads[k], 1'b1);
          end
        end
      if (i < meet_records.size())
        target.completion(meet_records[i]);
    end
  endfunction

  function automatic bit meet_allowed(longint unsigned cqe_at [$]);
    int unsigned sets = 0;
    foreach (meet_ops[k]) begin
      foreach (meet_records[i]) begin
        if (i >= meet_positions[k] && i < cqe_at.size() && cqe_at[i] <= meet_op_at[k])
          return 0;
        if (meet_ops[k][63:60] == 4'h8 && sets < meet_reply_at.size() && i < meet_positions[k] &&
            meet_record_at[i] > meet_reply_at[sets])
          return 0;
      end
      if (meet_ops[k][63:60] == 4'h8)
        sets++;
    end
    return 1;
  endfunction

  function automatic bit meet_explains(int unsigned cqe_writes [$], int unsigned eqe_counts [16]);
    int unsigned due [16];
    scratch_load();
    meet_apply(scratch);
    if (scratch.cqs[meet_cq].expected.size() != cqe_writes.size())
      return 0;
    foreach (cqe_writes[i])
      if (scratch.cqs[meet_cq].expected[i].address != meet_addresses[cqe_writes[i]] ||
          scratch.cqs[meet_cq].expected[i].data != meet_data[cqe_writes[i]])
        return 0;
    foreach (due[e])
      due[e] = scratch.eqs[e].due.size();
    foreach (due[e])
      if (due[e] != eqe_counts[e])
        return 0;
    return 1;
  endfunction

  task automatic wait_cq_quiet(int unsigned cqn);
    int unsigned waited = 0;
    while (cmp_queue.size() > 0 || cmp_valid || model.cqs[cqn].expected.size() > 0 || !events_written()) begin
      step(1);
      waited++;
      if (waited > MEET_LIMIT) begin
        bench_fail($sformatf("CQ %0d never settled: %0d CQEs still due", cqn, model.cqs[cqn].expected.size()));
        break;
      end
    end
  endtask

  function automatic bit events_written();
    foreach (model.eqs[e])
      if (model.eqs[e].due.size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic meet_open(int unsigned cqn);
    wait_replies();
    wait_cq_quiet(cqn);
    meet_clear();
    meet_cq = cqn;
  endtask

  task automatic meet_close();
    int unsigned waited = 0;
    int unsigned sets;
    int unsigned cqes;
    longint unsigned quiet_from;
    int unsigned cqe_writes [$];
    longint unsigned cqe_at [$];
    int unsigned eqe_counts [16];
    int unsigned records;
    bit found = 0;

    // SETTLE
    forever begin
      sets = 0;
      foreach (meet_ops[k])
        if (meet_ops[k][63:60] == 4'h8)
          sets++;
      cqes = 0;
      foreach (meet_addresses[i])
        if (meet_is_cqe(meet_addresses[i]))
          cqes++;
      quiet_from = meet_last_write;
      if (meet_record_at.size() > 0 && meet_record_at[$] > quiet_from)
        quiet_from = meet_record_at[$];
      if (meet_op_at.size() > 0 && meet_op_at[$] > quiet_from)
        quiet_from = meet_op_at[$];
      if (cmp_queue.size() == 0 && !cmp_valid && db_queue.size() == 0 && !(db_valid && db_explicit) &&
          !meet_second && cqes >= meet_records.size() && meet_reply_at.size() >= sets &&
          cycle - quiet_from >= MEET_SETTLE)
        break;
      step(1);
      waited++;
      if (waited > MEET_LIMIT) begin
        bench_fail($sformatf("CQ %0d: %0d records and %0d doorbells gave %0d CQEs and %0d replies within %0d cycles",
                             meet_cq, meet_records.size(), meet_ops.size(), cqes, meet_reply_at.size(),
                             MEET_LIMIT));
        break;
      end
    end

    // HELD WRITES
    foreach (eqe_counts[e])
      eqe_counts[e] = 0;
    foreach (meet_addresses[i])
      if (meet_is_cqe(meet_addresses[i])) begin
        cqe_writes.push_back(i);
        cqe_at.push_back(meet_write_at[i]);
      end else if (meet_eqn(meet_addresses[i]) >= 0) begin
        eqe_counts[meet_eqn(meet_addresses[i])]++;
      end

    // ORDERS
    // At most two doorbells are held, each placed ahead of some record.
    records = meet_records.size();
    if (meet_ops.size() > 2)
      bench_fail($sformatf("bench held %0d doorbells of CQ %0d in one window", meet_ops.size(), meet_cq));
    for (int first = 0; first <= (meet_ops.size() > 0 ? records : 0) && !found; first++)
      for (int second = first; second <= (meet_ops.size() > 1 ? records : first) && !found; second++) begin
        meet_positions.delete();
        if (meet_ops.size() > 0)
          meet_positions.push_back(first);
        if (meet_ops.size() > 1)
          meet_positions.push_back(second);
        found = meet_allowed(cqe_at) && meet_explains(cqe_writes, eqe_counts);
      end
    if (!found) begin
      bench_fail($sformatf("CQ %0d: no order of %0d records and %0d doorbells gives its %0d CQEs and %0d EQEs",
                           meet_cq, records, meet_ops.size(), cqe_writes.size(), model_eqe_total(eqe_counts)));
      meet_positions.delete();
      foreach (meet_ops[k]) begin
        meet_positions.push_back(0);
        foreach (meet_record_at[i])
          if (meet_record_at[i] < meet_op_at[k])
            meet_positions[k] = i + 1;
      end
    end
    if (trace)
      foreach (meet_ops[k])
        $display("%0d window of CQ %0d: doorbell %0d applied after %0d of %0d records", cycle, meet_cq, k,
                 meet_positions[k], records);

    // REPLAY
    meet_held = records;
    meet_cq = -1;
    meet_apply(model);
    foreach (meet_addresses[i]) begin
      model.host_write(meet_addresses[i], meet_data[i]);
      host_reacts(model.last_kind);
    end
    meet_clear();
  endtask

  function automatic int unsigned model_eqe_total(int unsigned counts [16]);
    int unsigned total = 0;
    foreach (counts[e])
      total += counts[e];
    return total;
  endfunction

  // CQs of one file of the derivative, so of one macro of revision A: the
  // pair by parity and the file by CQ bit 8.
  function automatic int unsigned file_cq(int unsigned k, bit macro, bit high);
    return row_cq(8'(high ? 128 + k : k), macro);
  endfunction

  task automatic meet_setup(bit macro, bit high);
    meet_pool.delete();
    meet_fillers.delete();
    for (int k = 0; k < 8; k++) begin
      meet_pool.push_back(file_cq(40 + k, macro, high));
      cq_set(meet_pool[k], $urandom, 1, 1'b1);
    end
    meet_spares.delete();
    for (int k = 0; k < 4; k++) begin
      meet_fillers.push_back(file_cq(60 + k, macro, high));
      cq_set(meet_fillers[k], $urandom, 0, 1'b1);
      meet_spares.push_back(file_cq(64 + k, macro, high));
      cq_set(meet_spares[k], $urandom, 0, 1'b1);
    end
    wait_replies();
  endtask

  task automatic setup_cq_runs();
    setup_registers();
    for (int e = 0; e < 3; e++)
      eq_set(e, 16'd0, $urandom, 1'b1);
    wait_replies();
    scratch = new(memory);
  endtask

  // An arm with the consumer index at the producer index leaves the CQ
  // armed, and a record fires an armed CQ.
  task automatic set_armed(int unsigned cqn, bit armed);
    if (model.cqs[cqn].armed == armed)
      return;
    if (armed) begin
      send_beat(arm_beat(cqn, model.cqs[cqn].pi, 1'b0), 1'b1);
      wait_db_idle();
      step(6);
    end else begin
      send_completion(cqn, 1'b0);
      wait_cq_quiet(cqn);
    end
  endtask

  // The fillers push the CQ out of the cache, then come its records, with
  // the arm's db_ transfer offset from the first record's cmp_ transfer.
  task automatic arm_trial(int unsigned cqn, int unsigned records, int offset, bit armed, bit behind);
    bit [15:0] ci;
    set_armed(cqn, armed);
    meet_open(cqn);
    foreach (meet_fillers[i])
      send_completion(meet_fillers[i], chance(30));
    while (cmp_queue.size() > 0)
      step(1);
    ci = model.cqs[cqn].pi - 16'(behind);
    if (offset < 0) begin
      send_beat(arm_beat(cqn, ci, 1'b0), 1'b1);
      step(-offset);
    end
    repeat (records)
      send_completion(cqn, chance(30));
    if (offset >= 0) begin
      step(offset);
      send_beat(arm_beat(cqn, ci, 1'b0), 1'b1);
    end
    meet_close();
  endtask

  // RUN: RF_BYPASS
  // Records rotate at the full cmp_ rate over six CQs of one file, so each
  // misses and evicts the changed entry of the CQ recorded four records
  // before. Every 14 cycles an arm names the CQ evicted by the record that
  // was taken shift records after the arm was queued, with shift running
  // over -1 to 4, so that for one shift the arm is picked in the cycle in
  // which the evicted entry leaves the write buffer. An arm goes only to a
  // CQ whose earlier arm has been answered, so that its outcome does not
  // depend on its order against the records, and its consumer index is the
  // producer index last seen or one behind it. A stale read gives a CQE at
  // an old producer index or a lost or extra event. Macro 0's low file
  // comes first, then macro 1's high file.
  localparam int BYPASS_CQS = 6;
  localparam int BYPASS_ARMS = 60;
  localparam int BYPASS_GAP = 14;

  task automatic run_rf_bypass();
    int unsigned rotation [$];
    int unsigned fires_base;
    int unsigned arms = 0;
    int unsigned skipped = 0;
    int unsigned target;
    int unsigned waited;
    int shift;
    bit [15:0] ci;

    setup_cq_runs();
    for (int phase = 0; phase < 2; phase++) begin
      rotation.delete();
      for (int k = 0; k < BYPASS_CQS; k++) begin
        rotation.push_back(file_cq(20 + k, phase, phase));
        cq_set(rotation[k], $urandom, phase + 1, 1'b1);
      end
      wait_replies();
      cmp_cqs = rotation;
      cmp_rotate = 1;
      cmp_turn = 0;
      cmp_period = 1;
      fires_base = cmp_fires;
      cmp_stream = 1;
      step(20);

      // ARMS ON EVICTED CQS
      for (int a = 0; a < BYPASS_ARMS; a++) begin
        shift = a % 6 - 1;
        waited = 0;
        forever begin
          target = rotation[(cmp_fires - fires_base + shift + 4 * BYPASS_CQS - 4) % BYPASS_CQS];
          if (cq_unarmed(target) && db_queue.size() == 0 && !(db_valid && db_explicit))
            break;
          step(1);
          waited++;
          if (waited > 200)
            break;
        end
        if (waited > 200) begin
          skipped++;
          continue;
        end
        ci = model.cqs[target].observed_pi - 16'((a / 6) % 2);
        send_beat(arm_beat(target, ci, 1'b0), 1'b1);
        arms++;
        step(BYPASS_GAP);
      end
      cmp_stream = 0;
      while (cmp_queue.size() > 0 || cmp_valid)
        step(1);
      step(40);

      // A last record of each CQ fires every arm still open.
      foreach (rotation[k])
        send_completion(rotation[k], 1'b1);
      foreach (rotation[k])
        wait_cq_quiet(rotation[k]);
    end
    drain();
    $display("rf_bypass: %0d arms on CQs just evicted, %0d CQEs, %0d EQEs", arms, model.cqes, model.eqes);
    if (skipped > 0)
      bench_fail($sformatf("%0d arms never found their CQ free of an earlier arm", skipped));
  endtask

  function automatic bit cq_unarmed(int unsigned cqn);
    if (model.cqs[cqn].armed)
      return 0;
    foreach (model.eqs[e])
      foreach (model.eqs[e].due[i])
        if (model.eqs[e].due[i].cqn == cqn)
          return 0;
    return 1;
  endfunction

  // RUN: CQ_SET_MEET
  // A record and a CQ_SET of one CQ close together, in both orders and at
  // gaps of 0 to 5 cycles, with the CQ cached (a record of it just before),
  // in the write buffer (a record of it and then four fillers, the last of
  // which evicts it) and not cached (four fillers, long enough before). In
  // the buffered case eight arms of spare CQs of the same file come with
  // the fillers. Each misses and evicts, so in revision A the macro has no
  // free cycle and the evicted entry is still in the buffer at the meet.
  // The spares are armed at their producer index and never get a record,
  // so they raise no event. On odd gaps the CQ is armed, so a record
  // applied first raises an event on the old EQ and one applied after the
  // CQ_SET raises none. The new state has another producer index, ring pass
  // and EQ. The window finds the order in which every CQE lies wholly in the
  // old or the new ring. Afterwards a record, an arm and another record must
  // follow the new state.
  localparam int SET_GAPS = 6;

  task automatic run_cq_set_meet();
    int unsigned cqn;
    int unsigned trials = 0;
    int unsigned set_first = 0;
    int unsigned set_last = 0;
    int unsigned seen;
    bit [15:0] pi;

    setup_cq_runs();
    for (int phase = 0; phase < 2; phase++) begin
      meet_setup(phase, !phase);
      for (int place = 0; place < 3; place++)
        for (int order = 0; order < 2; order++)
          for (int gap = 0; gap < SET_GAPS; gap++) begin
            cqn = meet_pool[trials % meet_pool.size()];
            set_armed(cqn, gap % 2);
            meet_open(cqn);
            pi = model.cqs[cqn].pi + 16'(17 + $urandom_range(13, 0));

            // CACHE STATE
            if (place != 2)
              send_completion(cqn, chance(30));
            if (place == 1)
              for (int k = 0; k < 8; k++)
                send_beat(arm_beat(meet_spares[k % 4], model.cqs[meet_spares[k % 4]].pi, 1'b0), 1'b1);
            if (place != 0)
              foreach (meet_fillers[i])
                send_completion(meet_fillers[i], chance(30));
            while (cmp_queue.size() > 0)
              step(1);
            if (place == 2)
              step(20);

            // MEET
            if (order == 0) begin
              cq_set(cqn, pi, model.cqs[cqn].eqn == 1 ? 2 : 1, 1'b1);
              step(gap);
              send_completion(cqn, chance(30));
            end else begin
              send_completion(cqn, chance(30));
              step(gap);
              cq_set(cqn, pi, model.cqs[cqn].eqn == 1 ? 2 : 1, 1'b1);
            end
            meet_close();
            if (meet_positions.size() > 0 && meet_positions[0] < meet_held)
              set_first++;
            trials++;

            // NEW STATE
            seen = model.cqs[cqn].observed;
            send_completion(cqn, chance(30));
            wait_cqes(cqn, seen + 1, 200);
            set_armed(cqn, 1'b1);
            send_completion(cqn, 1'b0);
            wait_cq_quiet(cqn);
          end
    end
    drain();
    set_last = trials - set_first;
    $display("cq_set_meet: %0d trials, the CQ_SET went ahead of the last record in %0d and after it in %0d", trials,
             set_first, set_last);
    if (set_first == 0 || set_last == 0)
      bench_fail("the CQ_SETs never met the records in both orders");
  endtask

  // RUN: ARM_AFTER_MISS
  // Four fillers push a CQ of the pool out of the cache, then one record of
  // it misses, and an arm of it is taken on db_ from eight cycles before to
  // six after the record's cmp_ transfer, so that for some offset the arm
  // is picked in the cycle after the record's lookup. The CQ is armed or
  // not, and the arm's consumer index is the producer index before the
  // record or one behind it. An armed CQ raises two events when the record
  // goes first (its own and the arm's) and one when the arm goes first, so
  // the armed trials show the order and must show both.
  localparam int ARM_OFFSETS = 15;

  task automatic run_arm_after_miss();
    int unsigned trials = 0;
    int unsigned arm_first = 0;
    int unsigned arm_last = 0;
    bit armed;

    setup_cq_runs();
    for (int phase = 0; phase < 2; phase++) begin
      meet_setup(!phase, phase);
      for (int t = 0; t < 4 * ARM_OFFSETS; t++) begin
        armed = (t / ARM_OFFSETS) % 2;
        arm_trial(meet_pool[trials % meet_pool.size()], 1, t % ARM_OFFSETS - 8, armed, t / (2 * ARM_OFFSETS));
        if (armed && meet_positions[0] == 0)
          arm_first++;
        else if (armed)
          arm_last++;
        trials++;
      end
    end
    drain();
    $display("arm_after_miss: %0d trials, on an armed CQ the arm went first in %0d and after the record in %0d",
             trials, arm_first, arm_last);
    if (arm_first == 0 || arm_last == 0)
      bench_fail("the arms never met the records' misses in both orders");
  endtask

  // RUN: MISS_IN_FLIGHT
  // As arm_after_miss, with two records of the CQ back to back at the full
  // cmp_ rate, so the second is looked up while the first one's row is on
  // its way, and the arm offset from 6 cycles before the first record to 6
  // after it. On an armed CQ the count of events shows whether the arm went
  // ahead of both records or not, and both must be seen.
  localparam int FLIGHT_OFFSETS = 13;

  task automatic run_miss_in_flight();
    int unsigned trials = 0;
    int unsigned later = 0;
    int unsigned ahead = 0;
    bit armed;

    setup_cq_runs();
    for (int phase = 0; phase < 2; phase++) begin
      meet_setup(phase, phase);
      for (int t = 0; t < 4 * FLIGHT_OFFSETS; t++) begin
        armed = (t / FLIGHT_OFFSETS) % 2;
        arm_trial(meet_pool[trials % meet_pool.size()], 2, t % FLIGHT_OFFSETS - 6, armed, t / (2 * FLIGHT_OFFSETS));
        if (armed && meet_positions[0] == 0)
          ahead++;
        else if (armed)
          later++;
        trials++;
      end
    end
    drain();
    $display("miss_in_flight: %0d trials, on an armed CQ the arm went ahead of both records in %0d, later in %0d",
             trials, ahead, later);
    if (ahead == 0 || later == 0)
      bench_fail("the arms never met the two records in both orders");
  endtask

  // RUN: SET_FILL
  // Records rotate at the full cmp_ rate over eight CQs of one file, each a
  // miss that evicts a changed entry. CQ_SETs of 16 uncached CQs of that
  // file come every six cycles among them, and each evicts a changed entry
  // too, which in revision A fills the three-entry write buffer. Next, each
  // of eight more CQs gets a record, and a CQ_SET once its CQE has been
  // seen, 0 to 3 cycles later, while the rotation evicts its changed entry.
  // Every CQ_SET gives a new producer index and EQ, and each of the 24 CQs
  // is then armed and gets two records, whose CQEs and events must follow
  // the new state. Macro 0's high file comes first, then macro 1's low file.
  task automatic run_set_fill();
    int unsigned rotation [$];
    int unsigned fresh [$];
    int unsigned late [$];
    int unsigned changed [$];
    int unsigned seen;

    setup_cq_runs();
    for (int phase = 0; phase < 2; phase++) begin
      rotation.delete();
      fresh.delete();
      late.delete();
      for (int k = 0; k < 8; k++) begin
        rotation.push_back(file_cq(80 + k, phase, !phase));
        cq_set(rotation[k], $urandom, 0, 1'b1);
        late.push_back(file_cq(110 + k, phase, !phase));
        cq_set(late[k], $urandom, 0, 1'b1);
      end
      for (int k = 0; k < 16; k++)
        fresh.push_back(file_cq(90 + k, phase, !phase));
      wait_replies();
      cmp_cqs = rotation;
      cmp_rotate = 1;
      cmp_turn = 0;
      cmp_period = 1;
      cmp_stream = 1;
      step(20);

      // CQ_SETS AMONG MISSES
      foreach (fresh[k]) begin
        cq_set(fresh[k], $urandom, 1 + k % 2, 1'b1);
        step(6);
      end
      wait_replies();

      // CQ_SETS OF EVICTED CQS
      foreach (late[k]) begin
        seen = model.cqs[late[k]].observed;
        send_completion(late[k], chance(30));
        wait_cqes(late[k], seen + 1, 200);
        step(k % 4);
        cq_set(late[k], $urandom, 2 - k % 2, 1'b1);
      end
      wait_replies();

      // LATER RECORDS
      changed = {fresh, late};
      foreach (changed[k])
        set_armed_quiet(changed[k]);
      wait_db_idle();
      step(6);
      for (int round = 0; round < 2; round++)
        foreach (changed[k]) begin
          send_completion(changed[k], chance(30));
          step(2);
        end
      cmp_stream = 0;
      foreach (changed[k])
        wait_cq_quiet(changed[k]);
    end
    drain();
    $display("set_fill: %0d CQEs and %0d EQEs, every one checked", model.cqes, model.eqes);
  endtask

  // Arms a CQ that no record is on its way to, with no wait.
  function automatic void set_armed_quiet(int unsigned cqn);
    send_beat(arm_beat(cqn, model.cqs[cqn].pi, 1'b0), 1'b1);
  endfunction

  // RUN: CLEARS
  // Every QP is enabled at zero credit or not enabled, so every pick clears
  // the bit that its doorbell set. The QPs that are not enabled hold credit,
  // and every ring is posted, so a pick that missed either rule would fetch
  // and issue. Each QP set starts from a reset and is rung once, so that
  // every QP is cached. Doorbells are then offered in every cycle, 4,000 for
  // each pattern, and the figure is the least rate of these eleven:
  //   single rows    QP 128r + r mod 64 (r = 0 to 127), in turn, then at random
  //   four rows      the QPs of leaf rows 0, 2, 4 and 6, in turn, then at random
  //   both macros    QPs 0 to 255 in turn
  //   even rows      n QPs in each of 256 / n even leaf rows (n = 16, 8, 4
  //                  and 2), QP 128i + (ni + j) mod 64 (j < n), at random
  //   even and odd   QPs 128i + (4i + j) mod 64 and 128i + 64 + (4i + 2 + j)
  //                  mod 64 (i < 64, j < 2), nine doorbells in ten to the
  //                  even rows, at random
  //   spread rows    256 QPs at random, way k of set s in leaf row 4s + k
  // Single rows puts each QP alone in an even leaf row, so every doorbell
  // and every clear goes to macro 0 and no clear can share a doorbell's
  // write. Four rows and both macros, rung in turn, follow the pick from
  // row to row. Even rows keeps the doorbells and clears on macro 0 with
  // other bits left in most rows that a clear reaches, so the clear must
  // write its row. Spread rows keeps each QP alone in its row, over both
  // macros.
  // A ready bit left set is harmless at the ports except for the picks it
  // takes, so after the spread rows one QP is granted credit and rung in
  // every cycle, and the WQE rate shows any bit whose clear was lost. QP 0
  // keeps the port of macro 0 busy and QP 64 that of macro 1, each after a
  // burst of its own, because a clear waits only while its macro's port is
  // busy. The rate counts the WQEs of both QPs, because QP 0 still holds
  // credit after the second burst and shares the picks with QP 64.
  localparam int CLEAR_DOORBELLS = 4000;
  localparam int CLEAR_SECOND_DOORBELLS = 1000;
  localparam int CLEAR_BUSY_LOG = 11;
  localparam int CLEAR_BUSY_WQES = 850;
  localparam int CLEAR_SETTLE = 600;
  localparam int CLEAR_WINDOW = 1000;
  localparam real CLEAR_BUSY_BOUND = 0.45;
  localparam real CLEAR_BOUND = 0.99;
  localparam int CLEAR_NEIGHBOUR_WQES = 40;
  localparam int CLEAR_SETUP_WQES = 4;     // posted to every QP by setup_clears

  task automatic run_clears();
    int unsigned single [$];
    int unsigned four [$];
    int unsigned low [$];
    int unsigned spread [$];
    int unsigned per_row [4] = '{16, 8, 4, 2};
    int unsigned even_rows [4][$];
    int unsigned even [$];
    int unsigned odd [$];
    int unsigned weighted [$];
    int unsigned busy [$];
    int unsigned fills;
    longint unsigned start;
    real least = 1.0;
    int unsigned issued_start [2];
    int unsigned issued [2];
    real busy_rate;

    // QP SETS
    for (int unsigned r = 0; r < 128; r++)
      single.push_back(128 * r + r % 64);
    for (int unsigned row = 0; row < 8; row += 2)
      for (int unsigned b = 0; b < 64; b++)
        four.push_back(64 * row + b);
    for (int unsigned n = 0; n < 256; n++) begin
      low.push_back(n);
      spread.push_back(64 * (4 * (n % 64) + n / 64) + n % 64);
    end
    foreach (per_row[s])
      for (int unsigned i = 0; i < 256 / per_row[s]; i++)
        for (int unsigned j = 0; j < per_row[s]; j++)
          even_rows[s].push_back(128 * i + (per_row[s] * i + j) % 64);
    for (int unsigned i = 0; i < 64; i++)
      for (int unsigned j = 0; j < 2; j++) begin
        even.push_back(128 * i + (4 * i + j) % 64);
        odd.push_back(128 * i + 64 + (4 * i + 2 + j) % 64);
      end

    // SINGLE ROWS
    // The pick clears one bit every two cycles, so the settle leaves no bit
    // of the first pattern set when the second begins.
    setup_clears(single, busy, fills);
    measure_clears("single rows in turn", single, 1'b1, least);
    step(CLEAR_SETTLE);
    measure_clears("single rows at random", single, 1'b0, least);
    check_clears(fills, busy);

    // FOUR ROWS
    restart_clears();
    setup_clears(four, busy, fills);
    measure_clears("four rows in turn", four, 1'b1, least);
    step(CLEAR_SETTLE);
    measure_clears("four rows at random", four, 1'b0, least);
    check_clears(fills, busy);

    // BOTH MACROS
    restart_clears();
    setup_clears(low, busy, fills);
    measure_clears("both macros in turn", low, 1'b1, least);
    check_clears(fills, busy);

    // EVEN ROWS
    foreach (per_row[s]) begin
      restart_clears();
      setup_clears(even_rows[s], busy, fills);
      measure_clears($sformatf("%0d even rows at random", 256 / per_row[s]), even_rows[s], 1'b0, least);
      check_clears(fills, busy);
    end

    // EVEN AND ODD ROWS
    // Each even-row QP stands nine times in the pool, so a pick at random
    // goes to the even rows nine times in ten.
    restart_clears();
    setup_clears({even, odd}, busy, fills);
    repeat (9)
      foreach (even[i])
        weighted.push_back(even[i]);
    foreach (odd[i])
      weighted.push_back(odd[i]);
    measure_clears("64 even and 64 odd rows at random, 9 to 1", weighted, 1'b0, least);
    check_clears(fills, busy);

    // SPREAD ROWS
    // The queued doorbells go ahead of the stream, so QP 0's doorbells
    // follow them with no idle cycle on db_.
    restart_clears();
    busy = '{spread[0], spread[64]};
    setup_clears(spread, busy, fills);
    stream_qps = '{busy[0]};
    db_stream = 1;
    measure_clears("spread rows at random", spread, 1'b0, least);
    $display("FIGURE doorbells_per_cycle_clears %0.4f", least);

    // BUSY QPS
    // Credit is granted at once, because a credit return would take db_
    // slots from the doorbells, and a cycle without one lets lost clears
    // through. Each QP runs out of credit during the next burst or the drain.
    foreach (busy[k]) begin
      if (k > 0) begin
        for (int i = 0; i < CLEAR_SECOND_DOORBELLS; i++)
          ring(spread[$urandom_range(spread.size() - 1, 0)]);
        stream_qps = '{busy[k]};
        wait_db_idle();
      end
      void'(post(busy[k], CLEAR_BUSY_WQES));
      void'(grant(busy[k], CLEAR_BUSY_WQES));
      step(CLEAR_SETTLE);
      foreach (busy[j])
        issued_start[j] = model.qp(busy[j]).issued;
      start = cycle;
      step(CLEAR_WINDOW);
      foreach (busy[j])
        issued[j] = model.qp(busy[j]).issued - issued_start[j];
      busy_rate = rate(issued[0] + issued[1], cycle - start);
      $display("clears: %0d WQEs in %0d cycles after burst %0d, %0d from QP %0d and %0d from QP %0d",
               issued[0] + issued[1], cycle - start, k + 1, issued[0], busy[0], issued[1], busy[1]);
      // one WQE every two cycles is the sustained rate, less a margin
      if (busy_rate < CLEAR_BUSY_BOUND)
        bench_fail($sformatf("QPs %0d and %0d issued %0.4f WQEs per cycle after burst %0d, the bound is %0.2f",
                             busy[0], busy[1], busy_rate, k + 1, CLEAR_BUSY_BOUND));
    end
    check_clears(fills, busy);
  endtask

  // RUN: ROW_CHANGES
  // Two patterns of the clears run's kind move to another even row at every
  // doorbell while the clears write their rows. Their least rate is the
  // figure doorbells_per_cycle_row_changes, bound at 0.99 as in the clears
  // run:
  //   row by row     the QPs of the even rows with n = 2, doorbell k going
  //                  to QP j = (k / 128) mod 2 of row 2i (i = k mod 128)
  //   busy rows      single rows in turn, each row also holding a busy QP
  //                  128r + (r + 32) mod 64
  // The busy QPs hold credit 40 and 40 posted WQEs and are rung once before
  // the doorbells, so they keep their ready bits through the measurement.
  // They are the only QPs allowed to fetch and issue.
  task automatic run_row_changes();
    int unsigned single [$];
    int unsigned row_by_row [$];
    int unsigned neighbours [$];
    int unsigned busy [$];
    int unsigned fills;
    longint unsigned start;
    real least_row_change = 1.0;
    int unsigned neighbour_start;
    int unsigned neighbour_wqes;

    // QP SETS
    for (int unsigned r = 0; r < 128; r++) begin
      single.push_back(128 * r + r % 64);
      neighbours.push_back(128 * r + (r + 32) % 64);
    end
    for (int unsigned k = 0; k < 256; k++)
      row_by_row.push_back(128 * (k % 128) + (2 * (k % 128) + k / 128) % 64);

    // ROW BY ROW
    setup_clears(row_by_row, busy, fills);
    measure_clears("128 even rows row by row", row_by_row, 1'b1, least_row_change);
    check_clears(fills, busy);

    // BUSY ROWS
    // The neighbours are set up as busy QPs at zero credit, so that they are
    // cached with the rest, then get their WQEs and credit.
    restart_clears();
    setup_clears({single, neighbours}, neighbours, fills);
    foreach (neighbours[r]) begin
      void'(post(neighbours[r], CLEAR_NEIGHBOUR_WQES - CLEAR_SETUP_WQES));
      void'(grant(neighbours[r], CLEAR_NEIGHBOUR_WQES));
    end
    wait_replies();
    ring_all(neighbours);
    wait_db_idle();
    neighbour_start = 0;
    foreach (neighbours[r])
      neighbour_start += model.qp(neighbours[r]).issued;
    start = cycle;
    measure_clears("busy rows in turn", single, 1'b1, least_row_change);
    neighbour_wqes = 0;
    foreach (neighbours[r])
      neighbour_wqes += model.qp(neighbours[r]).issued;
    neighbour_wqes -= neighbour_start;
    $display("clears: %0d WQEs from the %0d busy QPs in %0d cycles, %0.4f a cycle", neighbour_wqes,
             neighbours.size(), cycle - start, rate(neighbour_wqes, cycle - start));
    $display("FIGURE doorbells_per_cycle_row_changes %0.4f", least_row_change);
    check_clears(fills, neighbours);
  endtask

  // The QP sets share QPs whose contexts the block may hold, so each set
  // starts from a reset with a fresh host memory and model, as the runs of
  // a list do.
  task automatic restart_clears();
    neighbour_defaults();
    memory = new();
    model = new(memory);
    start_bench();
  endtask

  // The busy QPs are enabled at zero credit, with room for their bursts.
  task automatic setup_clears(int unsigned qpns [$], int unsigned busy [$], output int unsigned fills);
    int unsigned waited = 0;

    read_latency = 10;
    read_jitter = 0;
    setup_registers();
    foreach (qpns[i]) begin
      bit keeps_busy = qpns[i] inside {busy};
      bit enable = chance(50) || keeps_busy;
      setup_qp(qpns[i], keeps_busy ? CLEAR_BUSY_LOG : 2, enable ? 0 : 4, $urandom, $urandom, enable);
      void'(post(qpns[i], CLEAR_SETUP_WQES));
    end

    // WARM CACHE
    // Each QP misses once and takes an invalid way of its set.
    ring_all(qpns);
    wait_db_idle();
    while (rr_count < qpns.size() || reads.size() > 0 || serving || cycle - last_activity < 100) begin
      step(1);
      waited++;
      if (waited > 5000) begin
        bench_fail($sformatf("%0d context fills for %0d QPs within 5000 cycles", rr_count, qpns.size()));
        break;
      end
    end
    fills = rr_count;
  endtask

  // Doorbells to the QPs in turn or at random, each offered in the cycle
  // after the last one was taken. The least rate so far is kept.
  task automatic measure_clears(string pattern, int unsigned qpns [$], bit in_turn, inout real least);
    longint unsigned start = cycle;
    int unsigned valid_start = db_valid_cycles;
    int unsigned fires_start = db_fires;
    real doorbell_rate;

    for (int i = 0; i < CLEAR_DOORBELLS; i++)
      ring(qpns[in_turn ? i % qpns.size() : $urandom_range(qpns.size() - 1, 0)]);
    wait_db_idle();
    doorbell_rate = rate(db_fires - fires_start, db_valid_cycles - valid_start);
    $display("clears: %s: %0d doorbells in %0d cycles, %0.4f a cycle", pattern, db_fires - fires_start,
             cycle - start, doorbell_rate);
    if (doorbell_rate < least)
      least = doorbell_rate;
    if (doorbell_rate < CLEAR_BOUND)
      bench_fail($sformatf("db_ took %0.4f of the doorbells offered (%s) while picks cleared ready bits, bound %0.2f",
                           doorbell_rate, pattern, CLEAR_BOUND));
  endtask

  // Besides the context fills, only the busy QPs may read or issue.
  task automatic check_clears(int unsigned fills, int unsigned busy [$]);
    int unsigned fetched = 0;
    int unsigned issued = 0;

    drain();
    foreach (busy[k]) begin
      fetched += fetch_count(busy[k]);
      issued += model.qp(busy[k]).issued;
    end
    if (rr_count != fills + fetched)
      bench_fail($sformatf("%0d reads on rr_ besides the fills and the busy QPs' fetches, so a pick missed or fetched",
                           rr_count - fills - fetched));
    if (wqe_count != issued)
      bench_fail($sformatf("%0d WQEs issued by QPs at zero credit or not enabled", wqe_count - issued));
  endtask

  // RUN: IDLE_CREDIT
  // Six QPs hold more send credit than they have posted WQEs and are rung
  // once. Each issues its posted WQEs and fetches at least one unposted WQE,
  // whose drop clears its ready bit and returns its credit, so it must not
  // be fetched again until its next doorbell. Three of them keep so much
  // credit that no pick at zero credit can have cleared the bit first. Two
  // more QPs are rung again while the reads of their unposted WQEs are held,
  // and their rewinds must set the bit: one fetches its unposted WQE again,
  // the other issues the WQE posted with that doorbell. Last, every QP posts
  // again, is rung and must be served.
  task automatic run_idle_credit();
    int unsigned logs [6] = '{2, 3, 4, 5, 3, 6};
    int unsigned credits [6] = '{1, 2, 16, 32, 8, 40};
    int unsigned posts [6] = '{0, 1, 0, 2, 3, 1};
    int unsigned idle [$];
    int unsigned late [$];
    int unsigned all [$];
    int unsigned credit [int unsigned];
    int unsigned posted [int unsigned];
    int unsigned at_release [int unsigned];
    int unsigned least = 1000;
    int unsigned most = 0;

    setup_registers();

    // ONE DOORBELL, CREDIT LEFT
    idle = '{qp_in_set(40, 0), qp_in_set(40, 1), qp_in_set(41, 0), qp_in_set(42, 0), qp_in_set(42, 1),
             qp_in_set(43, 0)};
    foreach (idle[i]) begin
      setup_qp(idle[i], logs[i], credits[i], $urandom, $urandom);
      credit[idle[i]] = credits[i];
      posted[idle[i]] = post(idle[i], posts[i]);
    end
    ring_all(idle);
    foreach (idle[i]) begin
      wait_fetched(idle[i], posted[idle[i]] + 1, 1000);
      wait_issued(idle[i], posted[idle[i]], 1000);
    end
    check_stopped(idle, 400);
    foreach (idle[i]) begin
      int unsigned extra = fetch_count(idle[i]) - posted[idle[i]];
      least = extra < least ? extra : least;
      most = extra > most ? extra : most;
      if (credit[idle[i]] >= posted[idle[i]] + 8 && fetch_count(idle[i]) >= credit[idle[i]])
        bench_fail($sformatf("QP %0d spent all %0d of its credit before it stopped, so no clear at the drop was needed",
                             idle[i], credit[idle[i]]));
    end
    $display("idle_credit: %0d QPs fetched %0d to %0d times past their posted WQEs, then not at all for 400 cycles",
             idle.size(), least, most);

    // DOORBELL AFTER THE UNPOSTED FETCH
    // Every unposted read of the late QPs is held, so their second doorbell
    // comes after the first unposted fetch and before its drop. The QPs then
    // spend all their credit and are picked at zero credit, which clears
    // their bits before the drop, so only the rewinds can set them again.
    late = '{qp_in_set(41, 1), qp_in_set(44, 0)};
    setup_qp(late[0], 3, 3, $urandom, $urandom);
    setup_qp(late[1], 4, 12, $urandom, $urandom);
    posted[late[0]] = post(late[0], 2);
    posted[late[1]] = post(late[1], 1);
    foreach (late[i]) begin
      qps_qp q = model.qp(late[i]);
      credit[late[i]] = q.credit;
      for (int k = posted[late[i]]; k < q.credit; k++)
        hold(q.slot(q.fetch + 16'(k)));
    end
    hold_sampled = 1;
    ring_all(late);
    foreach (late[i])
      wait_read_pending(model.qp(late[i]).slot(model.qp(late[i]).fetch + 16'(posted[late[i]])), 500);
    posted[late[1]] += post(late[1], 1);
    ring_all(late);
    foreach (late[i])
      wait_fetched(late[i], credit[late[i]], 500);
    step(60);
    foreach (late[i]) begin
      if (fetch_count(late[i]) != credit[late[i]])
        bench_fail($sformatf("QP %0d fetched %0d times with credit %0d while its unposted reads were held", late[i],
                             fetch_count(late[i]), credit[late[i]]));
      at_release[late[i]] = fetch_count(late[i]);
    end
    release_all();
    hold_sampled = 0;
    foreach (late[i])
      wait_issued(late[i], posted[late[i]], 1000);
    all = {idle, late};
    check_stopped(all, 400);
    foreach (late[i])
      if (fetch_count(late[i]) == at_release[late[i]])
        bench_fail($sformatf("QP %0d was not fetched after its rewind, although rung after its unposted fetch",
                             late[i]));
    $display("idle_credit: %0d QPs rung after their unposted fetch were fetched again after the rewind", late.size());

    // POST AND RING AGAIN
    foreach (all[i]) begin
      qps_qp q = model.qp(all[i]);
      posted[all[i]] = q.issued + post(all[i], q.credit < 2 ? q.credit : 2);
    end
    ring_all(all);
    foreach (all[i])
      wait_issued(all[i], posted[all[i]], 1000);
    check_stopped(all, 400);
    drain();
    check_contexts(all);
  endtask

  task automatic wait_fetched(int unsigned qpn, int unsigned count, int unsigned limit);
    int unsigned waited = 0;
    while (fetch_count(qpn) < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("QP %0d was fetched %0d times within %0d cycles, expected %0d", qpn, fetch_count(qpn),
                             limit, count));
        break;
      end
    end
  endtask

  // Once their reads are answered and their rewinds have landed, none of the
  // QPs may be fetched in the window, in which no doorbell names them.
  task automatic check_stopped(int unsigned qpns [$], int unsigned window);
    int unsigned baseline [int unsigned];
    // The wait is repeated, because a pick taken just before a clear reached
    // the ready tree may fetch again after the first wait has seen no read.
    wait_sq_quiet(qpns);
    wait_sq_quiet(qpns);
    foreach (qpns[i])
      baseline[qpns[i]] = fetch_count(qpns[i]);
    step(window);
    foreach (qpns[i])
      if (fetch_count(qpns[i]) != baseline[qpns[i]])
        bench_fail($sformatf("QP %0d fetched %0d times in %0d cycles with no doorbell after its unposted WQE", qpns[i],
                             fetch_count(qpns[i]) - baseline[qpns[i]], window));
  endtask

  // TEST SELECTION
  // +test takes one run or several separated by commas, which then follow
  // one another in one simulation, each from a reset of both domains with a
  // fresh host memory and model.
  realtime test_start_ns = 0;

  task automatic run_test(string name);
    case (name)
      "workload":       run_workload();
      "latency":        run_latency();
      "misses":         run_misses();
      "backpressure":   run_backpressure();
      "config":         run_config();
      "rst_clk":        run_rst_clk();
      "rst_tmr":        run_rst_tmr();
      "ready_race":     run_ready_race();
      "collide":        run_collide();
      "moderation":     run_moderation();
      "fetch_race":     run_fetch_race();
      "wb_overtake":    run_wb_overtake();
      "wb_order":       run_wb_order();
      "evict_hit":      run_evict_hit();
      "rewind_credit":  run_rewind_credit();
      "event_storm":    run_event_storm();
      "hw_slow":        run_hw_slow();
      "arm_macro":      run_arm_macro();
      "paired_cq":      run_paired_cq();
      "one_macro":      run_one_macro();
      "cq_rows":        run_cq_rows();
      "rf_bypass":      run_rf_bypass();
      "cq_set_meet":    run_cq_set_meet();
      "arm_after_miss": run_arm_after_miss();
      "miss_in_flight": run_miss_in_flight();
      "set_fill":       run_set_fill();
      "idle_credit":    run_idle_credit();
      "clears":         run_clears();
      "row_changes":    run_row_changes();
      default:          bench_fail($sformatf("no run is called %s", name));
    endcase
  endtask

  initial begin
    int unsigned seed;
    real watchdog_ns;
    string list;
    string names [$];
    int unsigned from;
    memory = new();
    model = new(memory);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    list = "workload";
    void'($value$plusargs("test=%s", list));
    trace = $test$plusargs("trace");
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end

    // WATCHDOG
    watchdog_ns = 120000.0;
    fork
      forever begin
        #1000;
        if ($realtime - test_start_ns > watchdog_ns) begin
          bench_fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
          finish();
        end
      end
    join_none

    foreach (names[i]) begin
      test_name = names[i];
      test_start_ns = $realtime;
      neighbour_defaults();
      if (i > 0) begin
        memory = new();
        model = new(memory);
      end
      start_bench();
      run_test(test_name);
    end
    test_name = list;
    finish();
  end

endmodule
