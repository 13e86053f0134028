// EQ state, event moderation and EQE build for the completion engine.
module qps_eq_engine (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         start,                    // CQ state sweep has ended

  // EVENTS FROM THE CQ PIPELINE
  input  wire         evt_valid,
  input  wire [3:0]   evt_eqn,
  input  wire [8:0]   evt_cqn,
  output wire         evt_space,                // every EQ can take two more events
  input  wire         cqe_held,                 // a CQE waits in the engine's CQE register
  input  wire         cqe_in_transport,         // a CQE waits in the host write transport register
  input  wire         cqe_left,                 // a CQE left the transport register a cycle ago

  // EQ_SET
  input  wire         eqset_valid,
  input  wire [3:0]   eqset_eqn,
  input  wire [32:0]  eqset_data,
  output wire         eqset_done,

  input  wire [63:0]  cfg_eq_base,
  input  wire [3:0]   cfg_eq_log,
  output wire         tmr_ready,

  // EQE WRITES
  output wire         eqe_valid,
  input  wire         eqe_ready,
  output wire [63:0]  eqe_addr,
  output wire [255:0] eqe_data,

  // TIMER CROSSING
  output wire         tmr_period_req,
  output wire [3:0]   tmr_period_eqn,
  output wire [15:0]  tmr_period_value,
  input  wire         tmr_period_ack,
  input  wire [15:0]  tmr_expiry,
  input  wire         tmr_alive
);

  localparam DEPTH = 8;                         // four held, four released or arriving

  // EQ STATE
  reg  [15:0] eq_pi [0:15];
  reg  [15:0] eq_period [0:15];
  reg  [15:0] eq_enable;

  // EVENT QUEUES
  reg  [8:0]  slot [0:16*DEPTH-1];
  reg  [3:0]  count [0:15];
  reg  [2:0]  held [0:15];

  // SELECTION, DATA AND OUTPUT STAGES
  reg         grant_valid;
  reg  [15:0] grant;
  reg  [1:0]  grant_fence;                      // CQEs that must leave transport first
  reg  [3:0]  last_eqn;
  reg         data_valid;
  reg  [1:0]  data_fence;
  reg  [3:0]  data_eqn;
  reg  [8:0]  data_cqn;
  reg  [15:0] data_pi;
  reg         data_owner;
  reg  [18:0] data_offset;                      // ring row of the EQE
  reg         out_valid;
  reg  [1:0]  out_fence;
  reg  [3:0]  out_eqn;
  reg  [8:0]  out_cqn;
  reg  [15:0] out_pi;
  reg         out_owner;
  reg  [63:0] out_addr;

  // TIMER HANDSHAKE
  reg         period_req;
  reg  [3:0]  period_eqn;
  reg  [15:0] period_value;
  reg  [15:0] pending;                         // periods still to send
  reg  [3:0]  send_eqn;
  reg         restored;
  reg  [15:0] expiry_seen;

  wire        alive_sync;
  wire        ack_sync;
  wire [15:0] expiry_sync;
  wire [15:0] expiry_edge;

  wire        out_free;
  wire        data_move;
  wire        data_free;
  wire        grant_move;
  wire        grant_free;
  wire        select;
  wire [15:0] first_any;
  wire [15:0] upper;
  wire [15:0] pick;
  wire [15:0] eqset_select;
  wire [15:0] event_select;
  wire [15:0] data_select;
  wire [1:0]  fence_start;
  wire        send;
  wire [15:0] eq_mask;
  wire [3:0]  grant_eqn;

  reg  [15:0] candidate;
  reg  [15:0] period_nonzero;
  reg  [15:0] room;
  reg  [8:0]  head_cqn;
  reg  [15:0] head_pi;
  reg  [DEPTH-1:0] at_count [0:15];            // slot equal to the count
  reg  [DEPTH-1:0] below_count [0:15];         // slot one below the count
  reg  [2:0]  held_base [0:15];
  reg  [2:0]  held_next [0:15];
  wire [15:0] pop;
  wire [15:0] release_held;
  wire [15:0] moderate;

  integer e;
  integer i;

  function [15:0] lowest_one;
    input [15:0] value;
    begin
      lowest_one = value & (~value + 16'd1);
    end
  endfunction

  // one-hot of an index, all zero when not valid
  function [15:0] decode;
    input       valid;
    input [3:0] index;
    integer k;
    begin
      for (k = 0; k < 16; k = k + 1) begin
        decode[k] = valid & (index == k[3:0]);
      end
    end
  endfunction

  function [3:0] encode;
    input [15:0] one_hot;
    integer k;
    begin
      encode = 4'd0;
      for (k = 0; k < 16; k = k + 1) begin
        if (one_hot[k]) begin
          encode = encode | k[3:0];
        end
      end
    end
  endfunction

  // CROSSING FROM THE TIMER DOMAIN
  qps_sync #(.WIDTH(18)) u_timer_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in ({tmr_alive, tmr_period_ack, tmr_expiry}),
    .sync_out ({alive_sync, ack_sync, expiry_sync})
  );

  always @(posedge clk) begin
    if (rst) begin
      expiry_seen <= 16'd0;
    end else begin
      expiry_seen <= expiry_sync;
    end
  end

  assign expiry_edge = (expiry_sync ^ expiry_seen) & {16{restored}};

  // PER-EQ DECODES
  assign eqset_select = decode(eqset_valid, eqset_eqn);
  assign event_select = decode(evt_valid, evt_eqn) & eq_enable;
  assign data_select = decode(data_valid, data_eqn);

  // An EQ in the grant stage still counts its head, which leaves at the move.
  always @(*) begin
    for (e = 0; e < 16; e = e + 1) begin
      period_nonzero[e] = |eq_period[e];
      room[e] = count[e] <= 4'd6;
      candidate[e] = (count[e] - {3'd0, grant_valid & grant[e]}) > {1'b0, held[e]};
    end
  end

  assign evt_space = &room;

  // EQ_SET waits until the last EQE of its EQ has been handed to hw_.
  assign eqset_done = eqset_valid & (count[eqset_eqn] == 4'd0) & ~data_select[eqset_eqn] &
                      ~(out_valid & (out_eqn == eqset_eqn));

  // PIPELINE CONTROL
  // The output register takes an EQE only when empty, so eqe_ready reaches
  // no path but its own valid flop.
  assign out_free = ~out_valid;
  assign data_move = data_valid & out_free;
  assign data_free = ~data_valid | out_free;
  assign grant_move = grant_valid & data_free;
  assign grant_free = ~grant_valid | data_free;

  assign select = grant_free & (|candidate);

  // ROUND ROBIN OVER THE EQS
  assign upper = ~((16'd2 << last_eqn) - 16'd1);
  assign first_any = lowest_one(candidate);
  assign pick = (|(candidate & upper)) ? lowest_one(candidate & upper) : first_any;

  always @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      last_eqn <= 4'd15;
    end else if (select) begin
      grant_valid <= 1'b1;
      last_eqn <= encode(pick);
    end else if (grant_move) begin
      grant_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (select) begin
      grant <= pick;
    end
  end

  // EQE ORDER BEHIND ITS CQE
  // The CQE that raised a queued event is in the engine's CQE register, in
  // the transport register or beyond. An EQE is offered to hw_ only after
  // the CQEs in those two registers at its pick have left transport, so it
  // can never pass its own CQE, and it waits for at most two.
  assign fence_start = {1'b0, cqe_held} + {1'b0, cqe_in_transport};

  always @(posedge clk) begin
    if (select) begin
      grant_fence <= fence_start;
    end else if (cqe_left && grant_fence != 2'd0) begin
      grant_fence <= grant_fence - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (grant_move) begin
      data_fence <= (cqe_left && grant_fence != 2'd0) ? grant_fence - 2'd1 : grant_fence;
    end else if (cqe_left && data_fence != 2'd0) begin
      data_fence <= data_fence - 2'd1;
    end
  end

  // HEAD OF THE GRANTED QUEUE
  always @(*) begin
    head_cqn = 9'd0;
    head_pi = 16'd0;
    for (e = 0; e < 16; e = e + 1) begin
      if (grant[e]) begin
        head_cqn = head_cqn | slot[e*DEPTH];
        head_pi = head_pi | eq_pi[e];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else if (grant_move) begin
      data_valid <= 1'b1;
    end else if (data_move) begin
      data_valid <= 1'b0;
    end
  end

  assign grant_eqn = encode(grant);
  assign eq_mask = ~(16'hffff << cfg_eq_log);

  always @(posedge clk) begin
    if (grant_move) begin
      data_eqn <= grant_eqn;
      data_cqn <= head_cqn;
      data_pi <= head_pi;
      data_owner <= ~head_pi[cfg_eq_log];
      data_offset <= ({15'd0, grant_eqn} << cfg_eq_log) | {3'd0, head_pi & eq_mask};
    end
  end

  // QUEUES AND MODERATION
  assign pop = grant & {16{grant_move}};
  assign release_held = {16{~restored}} | expiry_edge | eqset_select;
  assign moderate = {16{restored}} & period_nonzero;

  always @(*) begin
    for (e = 0; e < 16; e = e + 1) begin
      for (i = 0; i < DEPTH; i = i + 1) begin
        at_count[e][i] = count[e] == i[3:0];
        below_count[e][i] = count[e] == i[3:0] + 4'd1;
      end
      held_base[e] = release_held[e] ? 3'd0 : held[e];

      // A fifth event releases the four held with it.
      if (event_select[e] && moderate[e]) begin
        held_next[e] = (held_base[e] == 3'd4) ? 3'd0 : held_base[e] + 3'd1;
      end else begin
        held_next[e] = held_base[e];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      for (e = 0; e < 16; e = e + 1) begin
        count[e] <= 4'd0;
        held[e] <= 3'd0;
      end
    end else begin
      for (e = 0; e < 16; e = e + 1) begin
        count[e] <= count[e] + {3'd0, event_select[e]} - {3'd0, pop[e]};
        held[e] <= held_next[e];
      end
    end
  end

  always @(posedge clk) begin
    for (e = 0; e < 16; e = e + 1) begin
      for (i = 0; i < DEPTH; i = i + 1) begin
        if (event_select[e] && (pop[e] ? below_count[e][i] : at_count[e][i])) begin
          slot[e*DEPTH+i] <= evt_cqn;
        end else if (pop[e] && i < DEPTH - 1) begin
          slot[e*DEPTH+i] <= slot[e*DEPTH+i+1];
        end
      end
    end
  end

  // EQ STATE
  always @(posedge clk) begin
    if (rst) begin
      eq_enable <= 16'd0;
      for (e = 0; e < 16; e = e + 1) begin
        eq_pi[e] <= 16'd0;
        eq_period[e] <= 16'd0;
      end
    end else begin
      for (e = 0; e < 16; e = e + 1) begin
        if (eqset_done && eqset_select[e]) begin
          eq_pi[e] <= eqset_data[31:16];
          eq_period[e] <= eqset_data[15:0];
          eq_enable[e] <= eqset_data[32];
        end else if (grant_move && grant[e]) begin
          eq_pi[e] <= head_pi + 16'd1;
        end
      end
    end
  end

  // EQE BUILD

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (data_move) begin
      out_valid <= 1'b1;
    end else if (eqe_ready) begin
      out_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (data_move) begin
      out_fence <= (cqe_left && data_fence != 2'd0) ? data_fence - 2'd1 : data_fence;
    end else if (cqe_left && out_fence != 2'd0) begin
      out_fence <= out_fence - 2'd1;
    end
  end

  wire out_clk;

  qps_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (data_move),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always @(posedge out_clk) begin
    out_eqn <= data_eqn;
    out_cqn <= data_cqn;
    out_pi <= data_pi;
    out_owner <= data_owner;
    out_addr <= cfg_eq_base + {40'd0, data_offset, 5'd0};
  end

  assign eqe_valid = out_valid & (out_fence == 2'd0);
  assign eqe_addr = out_addr;
  assign eqe_data = {out_owner, 207'd0, out_pi, 12'd0, out_eqn, 7'd0, out_cqn};

  // PERIOD DELIVERY
  // A pointer walks over the EQs and a pending period is sent when the
  // pointer reaches it. Every period is sent again after a reset of either
  // domain, and a request waits for the acknowledge to fall, so a request cut
  // short by a clk reset is finished before the bus changes.
  assign send = start & alive_sync & ~period_req & ~ack_sync & pending[send_eqn];

  always @(posedge clk) begin
    if (rst) begin
      send_eqn <= 4'd0;
    end else if (~send) begin
      send_eqn <= send_eqn + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      period_req <= 1'b0;
      pending <= 16'hffff;
      restored <= 1'b0;
    end else if (~alive_sync) begin
      period_req <= 1'b0;
      pending <= 16'hffff;
      restored <= 1'b0;
    end else begin
      if (send) begin
        period_req <= 1'b1;
      end else if (ack_sync) begin
        period_req <= 1'b0;
      end

      pending <= (pending & ~decode(send, send_eqn)) | (eqset_done ? eqset_select : 16'd0);

      if (start && ~period_req && ~ack_sync && ~(|pending)) begin
        restored <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (send) begin
      period_eqn <= send_eqn;
      period_value <= eq_period[send_eqn];
    end
  end

  assign tmr_period_req = period_req;
  assign tmr_period_eqn = period_eqn;
  assign tmr_period_value = period_value;
  assign tmr_ready = restored;

endmodule
