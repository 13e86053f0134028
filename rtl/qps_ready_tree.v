// Two-level ready bitmap over 16,384 send queues with a round-robin pick.
module qps_ready_tree (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_hold,
  output reg         sweep_done,

  // SETS
  input  wire        sqdb_valid,
  output reg         sqdb_ready,
  input  wire [13:0] sqdb_qpn,
  input  wire        rt_set_valid,
  input  wire [13:0] rt_set_qpn,

  // CLEARS
  input  wire        rt_clr_valid,
  input  wire [13:0] rt_clr_qpn,
  input  wire        st_clr_valid,
  input  wire [13:0] st_clr_qpn,

  // PICK
  output reg         pick_valid,
  input  wire        pick_ready,
  output reg  [13:0] pick_qpn
);

  // A QPN splits into the leaf row (bits 13:6) and the bit in the row (5:0).
  // Even rows live in leaf macro 0 and odd rows in macro 1, so the macro row
  // is QPN bits 13:7 and the macro is bit 6.

  // FIRST SET BIT
  // The top bit of a group is implied when the rest are clear.
  /* verilator lint_off UNUSEDSIGNAL */
  function [2:0] lowest8;
    input [7:0] x;
    reg         low4;
    reg         low2;
    begin
      low4 = |x[3:0];
      low2 = low4 ? (|x[1:0]) : (|x[5:4]);
      lowest8 = {~low4, ~low2, low4 ? (low2 ? ~x[0] : ~x[2]) : (low2 ? ~x[4] : ~x[6])};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function [3:0] lowest16;
    input [15:0] x;
    begin
      lowest16 = (|x[7:0]) ? {1'b0, lowest8(x[7:0])} : {1'b1, lowest8(x[15:8])};
    end
  endfunction

  function [5:0] lowest64;
    input [63:0] x;
    reg [2:0] group_any;
    reg [1:0] group;
    reg [3:0] in_group;
    begin
      group_any[0] = |x[15:0];
      group_any[1] = |x[31:16];
      group_any[2] = |x[47:32];
      group = group_any[0] ? 2'd0 : (group_any[1] ? 2'd1 : (group_any[2] ? 2'd2 : 2'd3));
      case (group)
        2'd0:    in_group = lowest16(x[15:0]);
        2'd1:    in_group = lowest16(x[31:16]);
        2'd2:    in_group = lowest16(x[47:32]);
        default: in_group = lowest16(x[63:48]);
      endcase
      lowest64 = {group, in_group};
    end
  endfunction

  function [7:0] lowest256;
    input [255:0] x;
    reg [15:0] group_any;
    reg [3:0]  group;
    reg [3:0]  in_group [0:15];
    integer    g;
    begin
      for (g = 0; g < 16; g = g + 1) begin
        group_any[g] = |x[16*g +: 16];
        in_group[g] = lowest16(x[16*g +: 16]);
      end
      group = lowest16(group_any);
      lowest256 = {group, in_group[group]};
    end
  endfunction

  // SWEEP
  reg [6:0] sweep_row;

  always @(posedge clk) begin
    if (rst) begin
      sweep_row <= 7'd0;
      sweep_done <= 1'b0;
    end else if (~sweep_done) begin
      sweep_row <= sweep_row + 7'd1;
      sweep_done <= (sweep_row == 7'd127);
    end
  end

  // DOORBELL SETS
  reg        main_valid;
  reg [13:0] main_qpn;
  reg        skid_valid;
  reg [13:0] skid_qpn;

  wire        doorbell_valid;
  wire [13:0] doorbell_qpn;
  wire        doorbell_taken;
  wire        doorbell_arrival;
  wire        skid_valid_next;

  assign doorbell_valid = skid_valid | main_valid;
  assign doorbell_qpn = skid_valid ? skid_qpn : main_qpn;
  assign doorbell_arrival = sqdb_valid & sqdb_ready;
  assign skid_valid_next = sqdb_ready ? (main_valid & ~doorbell_taken) : (skid_valid & ~doorbell_taken);

  always @(posedge clk) begin
    if (rst) begin
      sqdb_ready <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      sqdb_ready <= ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (sqdb_ready) begin
        main_valid <= sqdb_valid;
      end else if (doorbell_taken & ~skid_valid) begin
        main_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (sqdb_ready) begin
      main_qpn <= sqdb_qpn;
      skid_qpn <= main_qpn;
    end
  end

  // CREDIT REFILL SETS
  // A refill set always wins its macro, so it is written in the cycle after
  // it arrives and one register is enough.
  reg        refill_valid;
  reg [13:0] refill_qpn;

  always @(posedge clk) begin
    if (rst) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= rt_set_valid;
    end
  end

  always @(posedge clk) begin
    if (rt_set_valid) begin
      refill_qpn <= rt_set_qpn;
    end
  end

  // CLEAR QUEUES
  // Each leaf macro has its own queue, so a clear waits for a cycle in which
  // the doorbell set goes to the other macro or to the clear's own row. The
  // head becomes urgent and goes before doorbells once it has waited 15
  // cycles or six clears are queued, so a doorbell at every cycle cannot
  // hold clears off. Every waiting clear of the row being written joins the
  // write and leaves a bubble, which is popped without a write. A set that
  // arrives while a clear of the same bit waits also turns that entry into a
  // bubble.
  wire        cancel_ctx_clear;
  wire        cancel_stage_clear;
  wire [1:0]  clear_valid;
  wire [13:0] clear_head_qpn [0:1];
  wire [1:0]  clear_urgent;
  wire [1:0]  port_busy;
  wire [1:0]  take_refill;
  wire [1:0]  take_doorbell;
  wire [1:0]  take_clear;
  wire [1:0]  clear_alone;
  wire [6:0]  write_row [0:1];
  wire [63:0] clear_bits [0:1];

  assign cancel_ctx_clear = (doorbell_arrival & (rt_clr_qpn == sqdb_qpn)) | (rt_set_valid & (rt_clr_qpn == rt_set_qpn));
  assign cancel_stage_clear = (doorbell_arrival & (st_clr_qpn == sqdb_qpn)) | (rt_set_valid & (st_clr_qpn == rt_set_qpn));

  genvar m;
  genvar slot;

  generate
    for (m = 0; m < 2; m = m + 1) begin : g_clear
      reg [7:0]  live;
      reg [13:0] qpn [0:7];
      reg [2:0]  head;
      reg [2:0]  tail;
      reg [3:0]  count;
      reg [3:0]  waited;

      wire        ctx_here;
      wire        stage_here;
      wire [2:0]  second_slot;
      wire        occupied;
      wire        pop;
      wire [7:0]  on_row;
      wire [63:0] row_bits [0:8];

      assign ctx_here = rt_clr_valid & (rt_clr_qpn[6] == m);
      assign stage_here = st_clr_valid & (st_clr_qpn[6] == m);
      assign second_slot = tail + {2'd0, ctx_here};
      assign occupied = (count != 4'd0);
      assign pop = occupied & (on_row[head] | ~live[head]);

      assign clear_valid[m] = occupied & live[head];
      assign clear_head_qpn[m] = qpn[head];
      assign clear_urgent[m] = (waited == 4'd15) | (count >= 4'd6);

      // Only queued entries are live, so a live entry on the row joins.
      assign row_bits[0] = 64'd0;

      for (slot = 0; slot < 8; slot = slot + 1) begin : g_join
        assign on_row[slot] = live[slot] & port_busy[m] & (qpn[slot][13:7] == write_row[m]);
        assign row_bits[slot + 1] = row_bits[slot] | ({64{on_row[slot]}} & (64'd1 << qpn[slot][5:0]));
      end

      assign take_clear[m] = |on_row;
      assign clear_bits[m] = row_bits[8];

      integer index;

      always @(posedge clk) begin
        if (rst) begin
          live <= 8'd0;
          head <= 3'd0;
          tail <= 3'd0;
          count <= 4'd0;
          waited <= 4'd0;
        end else begin
          if (clear_valid[m] & ~on_row[head]) begin
            waited <= waited + {3'd0, (waited != 4'd15)};
          end else begin
            waited <= 4'd0;
          end
          for (index = 0; index < 8; index = index + 1) begin
            if (on_row[index] | (doorbell_arrival & (qpn[index] == sqdb_qpn)) | (rt_set_valid & (qpn[index] == rt_set_qpn))) begin
              live[index] <= 1'b0;
            end
          end
          if (ctx_here) begin
            live[tail] <= ~cancel_ctx_clear;
          end
          if (stage_here) begin
            live[second_slot] <= ~cancel_stage_clear;
          end
          head <= head + {2'd0, pop};
          tail <= tail + {2'd0, ctx_here} + {2'd0, stage_here};
          count <= count + {3'd0, ctx_here} + {3'd0, stage_here} - {3'd0, pop};
        end
      end

      always @(posedge clk) begin
        if (ctx_here) begin
          qpn[tail] <= rt_clr_qpn;
        end
        if (stage_here) begin
          qpn[second_slot] <= st_clr_qpn;
        end
      end
    end
  endgenerate

  // WRITE ARBITRATION
  // Per macro, a refill set comes first, then an urgent clear, then the
  // doorbell set, then a clear that is not urgent. Every candidate on the
  // chosen row joins the masked write, and a set beats a clear of the same
  // bit.
  wire [63:0] set_bits [0:1];
  wire [63:0] refill_onehot;
  wire [63:0] doorbell_onehot;

  assign refill_onehot = 64'd1 << refill_qpn[5:0];
  assign doorbell_onehot = 64'd1 << doorbell_qpn[5:0];

  generate
    for (m = 0; m < 2; m = m + 1) begin : g_arbiter
      wire refill_here;
      wire doorbell_here;
      wire clear_first;

      assign refill_here = refill_valid & (refill_qpn[6] == m);
      assign doorbell_here = doorbell_valid & (doorbell_qpn[6] == m);
      assign clear_first = clear_valid[m] & (clear_urgent[m] | ~doorbell_here);

      assign port_busy[m] = refill_here | doorbell_here | clear_valid[m];
      assign write_row[m] = refill_here ? refill_qpn[13:7] : (clear_first ? clear_head_qpn[m][13:7] : doorbell_qpn[13:7]);

      assign take_refill[m] = refill_here;
      assign take_doorbell[m] = doorbell_here & (doorbell_qpn[13:7] == write_row[m]);
      assign clear_alone[m] = take_clear[m] & ~take_refill[m] & ~take_doorbell[m];

      assign set_bits[m] = ({64{take_refill[m]}} & refill_onehot) | ({64{take_doorbell[m]}} & doorbell_onehot);
    end
  endgenerate

  assign doorbell_taken = |take_doorbell;

  // PICK SEARCH
  // The next non-empty row after the last one searched, round robin, is
  // registered ahead of its leaf read.
  reg  [255:0] summary;
  reg  [7:0]   search_pointer;
  reg          row_valid;
  reg  [7:0]   row;

  wire [15:0]  group_above;
  wire [15:0]  group_equal;
  wire [15:0]  bit_equal;
  wire [15:0]  bit_above;
  wire [255:0] summary_above;
  wire [7:0]   next_row;
  wire         row_read;

  assign group_equal = 16'd1 << search_pointer[7:4];
  assign group_above = ~(group_equal | (group_equal - 16'd1));
  assign bit_equal = 16'd1 << search_pointer[3:0];
  assign bit_above = ~(bit_equal | (bit_equal - 16'd1));

  genvar g;

  generate
    for (g = 0; g < 256; g = g + 1) begin : g_summary_above
      assign summary_above[g] = summary[g] & (group_above[g / 16] | (group_equal[g / 16] & bit_above[g % 16]));
    end
  endgenerate

  assign next_row = (|summary_above) ? lowest256(summary_above) : lowest256(summary);

  always @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      search_pointer <= 8'd255;
    end else if (~row_valid | row_read) begin
      row_valid <= |summary;
      search_pointer <= next_row;
    end
  end

  always @(posedge clk) begin
    if (~row_valid | row_read) begin
      row <= next_row;
    end
  end

  // LEAF READ PORTS
  // A clear written alone reads its row in the cycle it is written, for the
  // summary. The pick reads a row once the bits of the last one are used up.
  reg         return_valid;
  reg  [7:0]  return_row;
  reg  [63:0] remainder;
  reg  [7:0]  remainder_row;

  wire        row_read_wanted;
  wire [1:0]  read_enable;
  wire [6:0]  read_row [0:1];
  wire [63:0] read_data [0:1];
  wire [1:0]  write_enable;
  wire [6:0]  write_address [0:1];
  wire [63:0] write_data [0:1];
  wire [63:0] write_mask [0:1];

  assign row_read_wanted = row_valid & ~(|remainder) & ~return_valid;
  assign row_read = row_read_wanted & ~clear_alone[row[0]];

  generate
    for (m = 0; m < 2; m = m + 1) begin : g_leaf
      assign read_enable[m] = clear_alone[m] | (row_read & (row[0] == m));
      assign read_row[m] = clear_alone[m] ? write_row[m] : row[7:1];

      assign write_enable[m] = ~sweep_done | take_refill[m] | take_doorbell[m] | take_clear[m];
      assign write_address[m] = sweep_done ? write_row[m] : sweep_row;
      assign write_data[m] = sweep_done ? set_bits[m] : 64'd0;
      assign write_mask[m] = sweep_done ? (set_bits[m] | clear_bits[m]) : {64{1'b1}};

      qps_sram_128x64 u_leaf (
        .clk           (clk),
        .test_hold     (test_hold),
        .read_enable   (read_enable[m]),
        .read_address  (read_row[m]),
        .read_data     (read_data[m]),
        .write_enable  (write_enable[m]),
        .write_address (write_address[m]),
        .write_data    (write_data[m]),
        .write_mask    (write_mask[m])
      );
    end
  endgenerate

  // SUMMARY
  // A clear that was written alone in its macro checks its row one cycle
  // later, on the data read before its write with its own bits removed. A
  // set to the row in the cycle of the write joins it, so there is no check,
  // and a set in the cycle of the check keeps the row marked.
  reg  [1:0]   check_valid;
  reg  [6:0]   check_row [0:1];
  reg  [63:0]  check_bits [0:1];
  wire [255:0] check_clears;

  generate
    for (m = 0; m < 2; m = m + 1) begin : g_check
      wire [127:0] row_clears;

      assign row_clears = {128{check_valid[m] & ~(|(read_data[m] & ~check_bits[m]))}} & (128'd1 << check_row[m]);

      always @(posedge clk) begin
        if (rst) begin
          check_valid[m] <= 1'b0;
        end else begin
          check_valid[m] <= clear_alone[m];
        end
      end

      always @(posedge clk) begin
        if (clear_alone[m]) begin
          check_row[m] <= write_row[m];
          check_bits[m] <= clear_bits[m];
        end
      end

      for (g = 0; g < 128; g = g + 1) begin : g_row
        assign check_clears[2 * g + m] = row_clears[g];
      end
    end
  endgenerate

  wire [127:0] row_sets [0:1];
  wire [255:0] summary_sets;

  assign row_sets[0] = {128{sweep_done & (|set_bits[0])}} & (128'd1 << write_row[0]);
  assign row_sets[1] = {128{sweep_done & (|set_bits[1])}} & (128'd1 << write_row[1]);

  generate
    for (g = 0; g < 256; g = g + 1) begin : g_summary_sets
      assign summary_sets[g] = row_sets[g % 2][g / 2];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      summary <= 256'd0;
    end else begin
      summary <= summary_sets | (summary & ~check_clears);
    end
  end

  // PICK FROM THE ROW
  // Bits are taken from the freshly read row, or from what is left of it.
  // A clear written to that row is removed from the remainder.
  wire [63:0] pick_source;
  wire [7:0]  pick_row;
  wire        pick_load;
  wire [5:0]  pick_bit;
  wire [63:0] pick_left;
  wire [63:0] clear_to_row;

  assign pick_source = return_valid ? read_data[return_row[0]] : remainder;
  assign pick_row = return_valid ? return_row : remainder_row;
  assign pick_bit = lowest64(pick_source);
  assign pick_load = (|pick_source) & (~pick_valid | pick_ready);
  assign pick_left = pick_load ? (pick_source & ~(64'd1 << pick_bit)) : pick_source;
  assign clear_to_row = (write_row[pick_row[0]] == pick_row[7:1]) ? clear_bits[pick_row[0]] : 64'd0;

  always @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      remainder <= 64'd0;
      pick_valid <= 1'b0;
    end else begin
      return_valid <= row_read;
      remainder <= pick_left & ~clear_to_row;
      pick_valid <= (pick_valid & ~pick_ready) | pick_load;
    end
  end

  always @(posedge clk) begin
    if (row_read) begin
      return_row <= row;
    end
    remainder_row <= pick_row;
    if (pick_load) begin
      pick_qpn <= {pick_row, pick_bit};
    end
  end

endmodule
