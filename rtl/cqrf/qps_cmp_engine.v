// Completion engine with the CQ state in two-port register files.
module qps_cmp_engine (
  input  wire         clk,
  input  wire         rst,
  input  wire         port_rst,
  input  wire         ports_open,
  input  wire         test_hold,
  input  wire         scan_en,
  output wire         sweep_done,

  // COMPLETION PORT
  input  wire         cmp_valid,
  output wire         cmp_ready,
  input  wire [127:0] cmp_data,

  // ARM DOORBELLS
  input  wire         arm_valid,
  output wire         arm_ready,
  input  wire [8:0]   arm_cqn,
  input  wire [15:0]  arm_ci,
  input  wire         arm_solicited,

  // CQ AND EQ COMMANDS
  input  wire         cqcfg_valid,
  output wire         cqcfg_ready,
  input  wire         cqcfg_is_eq,
  input  wire [8:0]   cqcfg_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0]  cqcfg_data,               // [63:37] unused
  /* verilator lint_on UNUSEDSIGNAL */

  // CONFIGURATION VALUES
  input  wire [63:0]  cfg_cq_base,
  input  wire [3:0]   cfg_cq_log,
  input  wire [63:0]  cfg_eq_base,
  input  wire [3:0]   cfg_eq_log,
  output wire         tmr_ready,                // STATUS bit 0

  // HOST WRITES
  output wire         cqe_valid,
  input  wire         cqe_ready,
  output wire [63:0]  cqe_addr,
  output wire [255:0] cqe_data,
  output wire         eqe_valid,
  input  wire         eqe_ready,
  output wire [63:0]  eqe_addr,
  output wire [255:0] eqe_data,
  input  wire         cqe_in_transport,         // from the host write unit
  input  wire         cqe_left,

  // TIMER CROSSING
  output wire         tmr_period_req,
  output wire [3:0]   tmr_period_eqn,
  output wire [15:0]  tmr_period_value,
  input  wire         tmr_period_ack,           // tmr_clk domain
  input  wire [15:0]  tmr_expiry,               // tmr_clk domain, one toggle per EQ
  input  wire         tmr_alive                 // tmr_clk domain
);

  // CQ state fields
  localparam PI = 0;
  localparam CI = 16;
  localparam EQN = 32;
  localparam ARMED = 36;
  localparam SOLICITED = 37;
  localparam ENABLE = 38;

  // operation kinds
  localparam OP_CMP = 2'd0;
  localparam OP_ARM = 2'd1;
  localparam OP_SET = 2'd2;

  // sources of the old CQ state
  localparam FROM_CACHE = 2'd0;
  localparam FROM_MACRO = 2'd1;
  localparam FROM_BUFFER = 2'd2;
  localparam FROM_COMMAND = 2'd3;

  integer j;

  // INPUT REGISTER

  reg          ready_q;
  reg          in_valid;
  reg  [127:0] in_record;

  wire         in_clk;
  wire         take_cmp;

  // cmp_ready is low in the cycle after each transfer, and while a record
  // waits, so records come at most one every two cycles and need no skid.
  always @(posedge clk) begin
    if (port_rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ports_open & ~ready_q & ~(in_valid & ~take_cmp);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (ready_q) begin
      in_valid <= cmp_valid;
    end else if (take_cmp) begin
      in_valid <= 1'b0;
    end
  end

  qps_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (ready_q),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always @(posedge in_clk) begin
    in_record <= cmp_data;
  end

  assign cmp_ready = ready_q;

  // ARM QUEUE

  // Arms of one CQ are never merged, because each arm whose consumer index
  // is behind raises its own event.
  reg  [3:0]   arm_held;
  reg  [8:0]   arm_queue_cqn [0:3];
  reg  [15:0]  arm_queue_ci [0:3];
  reg  [3:0]   arm_queue_solicited;

  reg  [3:0]   shifted_held;

  wire         arm_accept;
  wire [3:0]   arm_write;
  wire         take_arm;

  assign arm_ready = ~arm_held[3];
  assign arm_accept = arm_valid & ~arm_held[3];

  always @(*) begin
    if (take_arm) begin
      shifted_held = {1'b0, arm_held[3:1]};
    end else begin
      shifted_held = arm_held;
    end
  end

  // first free entry once the head has left
  assign arm_write = ~shifted_held & {shifted_held[2:0], 1'b1} & {4{arm_accept}};

  always @(posedge clk) begin
    if (rst) begin
      arm_held <= 4'd0;
    end else begin
      arm_held <= shifted_held | arm_write;
    end
  end

  always @(posedge clk) begin
    for (j = 0; j < 4; j = j + 1) begin
      if (arm_write[j]) begin
        arm_queue_cqn[j] <= arm_cqn;
        arm_queue_ci[j] <= arm_ci;
        arm_queue_solicited[j] <= arm_solicited;
      end else if (take_arm && j < 3) begin
        arm_queue_cqn[j] <= arm_queue_cqn[j+1];
        arm_queue_ci[j] <= arm_queue_ci[j+1];
        arm_queue_solicited[j] <= arm_queue_solicited[j+1];
      end
    end
  end

  // SWEEP

  reg  [7:0]   sweep_row;
  reg          swept;

  always @(posedge clk) begin
    if (rst) begin
      sweep_row <= 8'd0;
      swept <= 1'b0;
    end else if (~swept) begin
      sweep_row <= sweep_row + 8'd1;
      swept <= &sweep_row;
    end
  end

  assign sweep_done = swept;

  // STAGE A: PICK, CACHE LOOKUP, MACRO READ

  // CQ-state cache
  reg  [3:0]   cache_valid;
  reg  [3:0]   cache_dirty;                   // state differs from the macro's
  reg  [8:0]   cache_cqn [0:3];
  reg  [38:0]  cache_state [0:3];
  reg  [1:0]   cache_age [0:3];               // 0 for the last used entry

  // write buffer, written in the cycle after its entry arrives
  reg          buffer_valid;
  reg  [8:0]   buffer_cqn;
  reg  [38:0]  buffer_state;

  reg          set_issued;                    // CQ_SET in stage B
  reg          command_valid;                 // cqcfg_valid one cycle late, until taken
  reg          command_is_eq;
  reg  [8:0]   command_index;

  // stage B
  reg          b_valid;
  reg  [1:0]   b_kind;
  reg  [1:0]   b_source;
  reg          b_macro;
  reg  [1:0]   b_entry;
  reg  [8:0]   b_cqn;
  reg  [63:0]  b_ring_base;                   // address of the CQ ring
  reg  [38:0]  b_buffer_state;
  reg  [15:0]  b_ci;
  reg          b_solicited;
  reg  [127:0] b_record;

  reg  [3:0]   cache_hit;
  reg  [1:0]   hit_entry;
  reg  [1:0]   victim;
  reg  [1:0]   touched;

  wire         eq_hold;
  wire         set_waiting;
  wire         arm_waiting;
  wire         pick_cmp;
  wire         pick_set;
  wire         pick_arm;
  wire         op_waiting;
  wire [8:0]   op_cqn;
  wire         hit;
  wire         in_buffer;
  wire         need_read;
  wire         evict;
  wire         b_stall;
  wire         b_move;
  wire         issue;
  wire         evt_space;
  wire         urgent_first;
  wire         eqset_done;
  wire [1:0]   op_kind;

  wire [1:0]   file_read;
  wire [1:0]   file_write;
  wire [7:0]   write_row;
  wire [63:0]  file_write_data;
  wire [63:0]  file_read_data [0:1];
  wire         buffer_push;
  wire         op_macro;
  wire         write_macro;

  // Commands are seen one cycle late from a local copy, because the
  // decoder is far from the lookup. EQ_SET stops new operations until its EQ
  // has drained.
  always @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cqcfg_valid & ~cqcfg_ready;
    end
  end

  always @(posedge clk) begin
    command_is_eq <= cqcfg_is_eq;
    command_index <= cqcfg_index;
  end

  assign eq_hold = command_valid & command_is_eq;
  assign set_waiting = command_valid & ~command_is_eq & ~set_issued;
  assign arm_waiting = arm_held[0];

  // A record goes first. Commands and arms take the cycles between records,
  // except that one refused once, by a full EQ engine or a held stage B, goes
  // ahead of the next record so that a flow of records cannot hold it back.
  reg          urgent;

  always @(posedge clk) begin
    if (rst) begin
      urgent <= 1'b0;
    end else if (issue && (pick_set || pick_arm)) begin
      urgent <= 1'b0;
    end else if ((pick_set || pick_arm) && ~issue) begin
      urgent <= 1'b1;
    end
  end

  assign urgent_first = urgent & (set_waiting | arm_waiting);
  assign pick_cmp = in_valid & ~urgent_first;
  assign pick_set = ~pick_cmp & set_waiting;
  assign pick_arm = ~pick_cmp & ~set_waiting & arm_waiting;
  assign op_waiting = in_valid | set_waiting | arm_waiting;

  assign op_cqn = pick_cmp ? in_record[24:16] :
                  pick_set ? command_index :
                  arm_queue_cqn[0];
  assign op_kind = pick_cmp ? OP_CMP : pick_set ? OP_SET : OP_ARM;

  // LOOKUP
  always @(*) begin
    for (j = 0; j < 4; j = j + 1) begin
      cache_hit[j] = cache_valid[j] & (cache_cqn[j] == op_cqn);
    end
    hit_entry = {cache_hit[3] | cache_hit[2], cache_hit[3] | cache_hit[1]};
  end

  // The buffered entry is written in this cycle, so a lookup of its CQ takes
  // the buffer's copy and reads no file.
  assign hit = |cache_hit;
  assign in_buffer = buffer_valid & (buffer_cqn == op_cqn);
  assign need_read = ~hit & ~in_buffer & ~pick_set;

  // VICTIM
  always @(*) begin
    if (~cache_valid[0]) begin
      victim = 2'd0;
    end else if (~cache_valid[1]) begin
      victim = 2'd1;
    end else if (~cache_valid[2]) begin
      victim = 2'd2;
    end else if (~cache_valid[3]) begin
      victim = 2'd3;
    end else begin
      victim = 2'd0;
      for (j = 1; j < 4; j = j + 1) begin
        if (cache_age[j] == 2'd3) begin
          victim = j[1:0];
        end
      end
    end
    touched = hit ? hit_entry : victim;
  end

  assign evict = ~hit & cache_valid[victim] & cache_dirty[victim];

  // STALLS
  // A completion waits in stage B while the CQE register is full, which
  // holds the file read data because no other read is issued meanwhile.
  assign b_stall = b_valid & (b_kind == OP_CMP) & cqe_valid & ~cqe_ready;
  assign b_move = b_valid & ~b_stall;
  assign issue = op_waiting & swept & ~eq_hold & ~b_stall & (evt_space | pick_set);

  // FILE PORTS
  // CQ n lies in the pair given by the parity of n, at row n[8:1], and row
  // bit 7 picks the file of the pair. Reads and writes use separate ports,
  // so a lookup never waits for the buffer.
  assign op_macro = ^op_cqn;

  assign file_read[0] = issue & need_read & ~op_macro;
  assign file_read[1] = issue & need_read & op_macro;

  // The sweep writes row r of both pairs in cycle r.
  assign write_macro = ^buffer_cqn;
  assign file_write[0] = ~swept | (buffer_valid & ~write_macro);
  assign file_write[1] = ~swept | (buffer_valid & write_macro);
  assign write_row = ~swept ? sweep_row : buffer_cqn[8:1];
  assign file_write_data = {25'd0, buffer_state & {39{swept}}};

  qps_sram_256x64 u_state_even (
    .clk           (clk),
    .test_hold     (test_hold),
    .read_enable   (file_read[0]),
    .read_address  (op_cqn[8:1]),
    .read_data     (file_read_data[0]),
    .write_enable  (file_write[0]),
    .write_address (write_row),
    .write_data    (file_write_data)
  );

  qps_sram_256x64 u_state_odd (
    .clk           (clk),
    .test_hold     (test_hold),
    .read_enable   (file_read[1]),
    .read_address  (op_cqn[8:1]),
    .read_data     (file_read_data[1]),
    .write_enable  (file_write[1]),
    .write_address (write_row),
    .write_data    (file_write_data)
  );

  // ROW HAZARD
  // The files leave a read of the row written in the same cycle undefined.
  // Stage B uses the data of every read, so the buffer's bypass must keep
  // such a read from happening at all.
  always @(posedge clk) begin
    if (~rst) begin
      assert (~|(file_read & file_write) | (op_cqn[8:1] != write_row));
    end
  end

  // WRITE BUFFER
  // The entry leaves after its write cycle, in which a changed victim can
  // take its place.
  assign buffer_push = issue & evict;

  always @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_push;
    end
  end

  always @(posedge clk) begin
    if (buffer_push) begin
      buffer_cqn <= cache_cqn[victim];
      buffer_state <= cache_state[victim];
    end
  end

  // CACHE TAGS AND AGES
  always @(posedge clk) begin
    if (rst) begin
      cache_valid <= 4'd0;
      for (j = 0; j < 4; j = j + 1) begin
        cache_age[j] <= j[1:0];
      end
    end else if (issue) begin
      cache_valid[touched] <= 1'b1;
      for (j = 0; j < 4; j = j + 1) begin
        if (j[1:0] == touched) begin
          cache_age[j] <= 2'd0;
        end else if (cache_age[j] < cache_age[touched]) begin
          cache_age[j] <= cache_age[j] + 2'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (issue && ~hit) begin
      cache_cqn[victim] <= op_cqn;
    end
  end

  // OPERATION SOURCES
  assign take_cmp = issue & pick_cmp;
  assign take_arm = issue & pick_arm;

  always @(posedge clk) begin
    if (rst) begin
      set_issued <= 1'b0;
    end else begin
      if (issue && pick_set) begin
        set_issued <= 1'b1;
      end else if (cqcfg_ready) begin
        set_issued <= 1'b0;
      end
    end
  end

  // STAGE B REGISTERS
  always @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else if (~b_stall) begin
      b_valid <= issue;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      b_kind <= op_kind;
      b_entry <= touched;
      b_cqn <= op_cqn;
      b_macro <= op_macro;
      b_buffer_state <= buffer_state;
      b_ci <= arm_queue_ci[0];
      b_solicited <= arm_queue_solicited[0];
      b_ring_base <= cfg_cq_base + ({55'd0, in_record[24:16]} << ({1'b0, cfg_cq_log} + 5'd5));
      if (hit) begin
        b_source <= FROM_CACHE;
      end else if (in_buffer) begin
        b_source <= FROM_BUFFER;
      end else if (pick_set) begin
        b_source <= FROM_COMMAND;
      end else begin
        b_source <= FROM_MACRO;
      end
    end
  end

  wire b_record_clk;

  qps_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (take_cmp),
    .scan_en   (scan_en),
    .gated_clk (b_record_clk)
  );

  always @(posedge b_record_clk) begin
    b_record <= in_record;
  end

  // STAGE B: STATE UPDATE, CQE BUILD, EVENT

  reg  [38:0]  old_state;
  reg  [38:0]  new_state;
  reg          raise;

  wire         cq_enabled;
  wire         changed;
  wire         write_cqe;
  wire [15:0]  cq_mask;
  wire [21:0]  cq_low;
  wire [42:0]  cq_high;

  always @(*) begin
    case (b_source)
      FROM_CACHE: old_state = cache_state[b_entry];
      FROM_MACRO: old_state = file_read_data[b_macro][38:0];
      FROM_BUFFER: old_state = b_buffer_state;
      default: old_state = 39'd0;
    endcase
  end

  assign cq_enabled = old_state[ENABLE];

  always @(*) begin
    new_state = old_state;
    raise = 1'b0;
    case (b_kind)
      OP_CMP: begin
        if (cq_enabled) begin
          new_state[PI+15:PI] = old_state[PI+15:PI] + 16'd1;
          raise = old_state[ARMED] & (~old_state[SOLICITED] | b_record[96]);
        end
      end
      OP_ARM: begin
        new_state[CI+15:CI] = b_ci;
        new_state[SOLICITED] = b_solicited;
        raise = cq_enabled & (old_state[PI+15:PI] != b_ci);
      end
      default: begin
        new_state = {cqcfg_data[36], 2'b00, cqcfg_data[35:0]};
      end
    endcase
    if (b_kind != OP_SET) begin
      new_state[ARMED] = (old_state[ARMED] | (b_kind == OP_ARM)) & ~raise;
    end
  end

  // A record to a disabled CQ leaves the state as it was.
  assign changed = (b_kind != OP_CMP) | cq_enabled;

  always @(posedge clk) begin
    if (b_move) begin
      cache_state[b_entry] <= new_state;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      cache_dirty <= 4'd0;
    end else if (b_move) begin
      cache_dirty[b_entry] <= changed | ((b_source == FROM_CACHE) & cache_dirty[b_entry]);
    end
  end

  assign cqcfg_ready = (b_valid & (b_kind == OP_SET)) | eqset_done;

  // CQE REGISTER
  reg          cqe_held;
  reg  [127:0] cqe_record;
  reg  [15:0]  cqe_pi;
  reg          cqe_owner;
  reg  [63:0]  cqe_address;

  wire         cqe_clk;

  assign write_cqe = b_move & (b_kind == OP_CMP) & cq_enabled;
  assign cq_mask = ~(16'hffff << cfg_cq_log);
  // The ring base is added in stage A, so only the low bits wait for the
  // macro here and the high bits take the carry.
  assign cq_low = {1'b0, b_ring_base[20:0]} + {1'b0, old_state[PI+15:PI] & cq_mask, 5'd0};
  assign cq_high = cq_low[21] ? b_ring_base[63:21] + 43'd1 : b_ring_base[63:21];

  always @(posedge clk) begin
    if (rst) begin
      cqe_held <= 1'b0;
    end else if (write_cqe) begin
      cqe_held <= 1'b1;
    end else if (cqe_ready) begin
      cqe_held <= 1'b0;
    end
  end

  qps_clock_gate u_cqe_gate (
    .clk       (clk),
    .enable    (write_cqe),
    .scan_en   (scan_en),
    .gated_clk (cqe_clk)
  );

  always @(posedge cqe_clk) begin
    cqe_record <= b_record;
    cqe_pi <= old_state[PI+15:PI];
    cqe_owner <= ~old_state[PI + cfg_cq_log];
    cqe_address <= {cq_high, cq_low[20:0]};
  end

  assign cqe_valid = cqe_held;
  assign cqe_addr = cqe_address;
  assign cqe_data = {cqe_owner, 111'd0, cqe_pi, cqe_record};

  // EVENTS

  qps_eq_engine u_eq (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start            (swept),
    .evt_valid        (b_move & raise),
    .evt_eqn          (old_state[EQN+3:EQN]),
    .evt_cqn          (b_cqn),
    .evt_space        (evt_space),
    .cqe_held         (cqe_held),
    .cqe_in_transport (cqe_in_transport),
    .cqe_left         (cqe_left),
    .eqset_valid      (eq_hold & ~b_valid),
    .eqset_eqn        (command_index[3:0]),
    .eqset_data       (cqcfg_data[32:0]),
    .eqset_done       (eqset_done),
    .cfg_eq_base      (cfg_eq_base),
    .cfg_eq_log       (cfg_eq_log),
    .tmr_ready        (tmr_ready),
    .eqe_valid        (eqe_valid),
    .eqe_ready        (eqe_ready),
    .eqe_addr         (eqe_addr),
    .eqe_data         (eqe_data),
    .tmr_period_req   (tmr_period_req),
    .tmr_period_eqn   (tmr_period_eqn),
    .tmr_period_value (tmr_period_value),
    .tmr_period_ack   (tmr_period_ack),
    .tmr_expiry       (tmr_expiry),
    .tmr_alive        (tmr_alive)
  );

endmodule
