// Disabled-CQ record count over the derivative's registers, for spare cells.
module qps_eco_patch (
  // REGISTER OUTPUTS OF THE BASE (QN)
  input  wire        rst_n,                   // u_reset_sync.stage3
  input  wire        b_valid_n,               // u_cmp_engine.b_valid
  input  wire [1:0]  b_kind_n,                // u_cmp_engine.b_kind
  input  wire        cqe_held_n,              // u_cmp_engine.cqe_held
  input  wire        cqe_ready_n,             // u_host_write.cqe_ready_q
  input  wire        pkt_valid_n,             // u_db_merge.pkt_valid
  input  wire        pkt_ready_n,             // u_cfg_decode.pkt_ready
  input  wire [2:0]  state_n,                 // u_cfg_decode.state
  input  wire        framing_error_n,         // u_cfg_decode.framing_error
  input  wire [3:0]  command_n,               // u_cfg_decode.header[59:56]
  input  wire [15:0] index_n,                 // u_cfg_decode.header[15:0]

  // NETS OF THE BASE
  input  wire        write_cqe,               // enable of u_cmp_engine.u_cqe_gate
  input  wire [15:0] payload_next,            // D of u_cfg_decode.payload[47:32]

  // SPARE FLOPS (QN)
  input  wire        disabled_drop_n,
  input  wire        disabled_drop_seen_n,
  input  wire [15:0] disabled_count_n,

  // NEW D INPUTS
  output wire        disabled_drop_d,
  output wire        disabled_drop_seen_d,
  output wire [15:0] disabled_count_d,
  output wire [15:0] payload_d
);

  wire        rst;
  wire [1:0]  b_kind;
  wire [2:0]  state;
  wire [3:0]  command;
  wire [15:0] index;
  wire [15:0] count;
  wire        b_move_cmp;
  wire        status_read;

  assign rst = ~rst_n;
  assign b_kind = ~b_kind_n;
  assign state = ~state_n;
  assign command = ~command_n;
  assign index = ~index_n;
  assign count = ~disabled_count_n;

  // DROP
  // A record of kind OP_CMP leaves stage B unless the CQE register is full
  // and not taken. Of those, the ones that write no CQE are drops.
  assign b_move_cmp = ~b_valid_n & (b_kind == 2'd0) & ~(~cqe_held_n & cqe_ready_n);
  assign disabled_drop_d = ~rst & b_move_cmp & ~write_cqe;
  assign disabled_drop_seen_d = ~rst & ~disabled_drop_n;

  // COUNT
  wire [3:0] propagate;
  wire [3:0] carry;
  wire       enable;

  assign propagate[0] = &count[3:0];
  assign propagate[1] = &count[7:4];
  assign propagate[2] = &count[11:8];
  assign propagate[3] = &count[15:12];
  assign enable = ~disabled_drop_seen_n & ~(&propagate);
  assign carry[0] = enable;
  assign carry[1] = enable & propagate[0];
  assign carry[2] = enable & (&propagate[1:0]);
  assign carry[3] = enable & (&propagate[2:0]);

  assign disabled_count_d[3:0] = {4{~rst}} & (count[3:0] + {3'd0, carry[0]});
  assign disabled_count_d[7:4] = {4{~rst}} & (count[7:4] + {3'd0, carry[1]});
  assign disabled_count_d[11:8] = {4{~rst}} & (count[11:8] + {3'd0, carry[2]});
  assign disabled_count_d[15:12] = {4{~rst}} & (count[15:12] + {3'd0, carry[3]});

  // STATUS READ
  // The payload takes STATUS, whose bits 47:32 are zero in the base, in
  // exactly this case, so the count is joined to the base's next value.
  assign status_read = ~(~pkt_valid_n & ~pkt_ready_n) & (state == 3'd1) & (command == 4'd1) & framing_error_n
                       & (index[15:3] == 13'd0) & (index[2:0] == 3'd7);
  assign payload_d = payload_next | ({16{status_read}} & count);

endmodule
