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
  // Each leaf macro has its own queue. The head first reads its row, and
  // when the row holds no other bit, the head leaves without a write and the
  // row's summary bit is cleared. The row then counts as empty whatever the
  // macro still holds, and the next set writes it whole. A head whose row
  // holds other bits is written once the write port is free of other rows'
  // sets, so doorbells keep the port while clears wait. Picks from a macro's
  // rows stop while eight entries wait in its queue, which bounds the
  // clears on their way. The head becomes urgent and is written at once,
  // without the first read, once it has waited 255 cycles or fourteen
  // entries wait, so no traffic holds clears off for good. Every waiting
  // clear of the row being written joins the write and leaves a bubble,
  // which is popped without a write. A set that arrives while a clear of the
  // same bit waits also turns that entry into a bubble.
  wire        cancel_ctx_clear;
  wire        cancel_stage_clear;
  wire [1:0]  clear_valid;
  wire [1:0]  clear_urgent;
  wire [1:0]  pick_pause;
  wire [1:0]  clear_checked;
  wire [1:0]  clear_write;
  wire [1:0]  probe;
  wire [1:0]  head_writes;
  wire [6:0]  clear_head_row [0:1];
  wire [1:0]  port_busy;
  wire [1:0]  take_refill;
  wire [1:0]  take_doorbell;
  wire [1:0]  take_clear;
  wire [6:0]  write_row [0:1];
  wire [63:0] clear_bits [0:1];
  reg  [1:0]  check_valid;
  reg  [6:0]  check_row [0:1];
  reg  [63:0] check_bits [0:1];
  reg  [1:0]  check_clean;
  wire [1:0]  check_empty;
  wire [1:0]  check_full;
  wire [63:0] check_found [0:1];

  assign cancel_ctx_clear = (doorbell_arrival & (rt_clr_qpn == sqdb_qpn)) | (rt_set_valid & (rt_clr_qpn == rt_set_qpn));
  assign cancel_stage_clear = (doorbell_arrival & (st_clr_qpn == sqdb_qpn)) | (rt_set_valid & (st_clr_qpn == rt_set_qpn));

  genvar m;
  genvar slot;

  generate
    for (m = 0; m < 2; m = m + 1) begin : g_clear
      reg [15:0] live;
      reg [13:0] qpn [0:15];
      reg [3:0]  head;
      reg [3:0]  tail;
      reg [4:0]  count;
      reg [7:0]  waited;
      reg        checked;  // head row seen holding other bits

      wire        ctx_here;
      wire        stage_here;
      wire [3:0]  second_slot;
      wire        occupied;
      wire        pop;
      wire [15:0] on_row;
      wire [63:0] row_bits [0:16];
      wire        head_checked;

      assign ctx_here = rt_clr_valid & (rt_clr_qpn[6] == m);
      assign stage_here = st_clr_valid & (st_clr_qpn[6] == m);
      assign second_slot = tail + {3'd0, ctx_here};
      assign occupied = (count != 5'd0);
      assign head_checked = live[head] & check_valid[m] & (qpn[head][13:7] == check_row[m]);
      assign pop = occupied & (on_row[head] | ~live[head] | (check_empty[m] & head_checked));

      assign clear_valid[m] = occupied & live[head];
      assign clear_urgent[m] = (waited == 8'd255) | (count >= 5'd14);
      assign pick_pause[m] = (count >= 5'd8);
      assign clear_checked[m] = checked;
      assign clear_head_row[m] = qpn[head][13:7];

      // Only queued entries are live, so a live entry on the row joins.
      assign row_bits[0] = 64'd0;

      for (slot = 0; slot < 16; slot = slot + 1) begin : g_join
        assign on_row[slot] = live[slot] & port_busy[m] & (qpn[slot][13:7] == write_row[m]);
        assign row_bits[slot + 1] = row_bits[slot] | ({64{on_row[slot]}} & (64'd1 << qpn[slot][5:0]));
      end

      assign take_clear[m] = |on_row;
      assign clear_bits[m] = row_bits[16];
      assign check_found[m] = {64{head_checked}} & (64'd1 << qpn[head][5:0]);

      integer index;

      always @(posedge clk) begin
        if (rst) begin
          live <= 16'd0;
          checked <= 1'b0;
          head <= 4'd0;
          tail <= 4'd0;
          count <= 5'd0;
          waited <= 8'd0;
        end else begin
          if (clear_valid[m] & ~pop) begin
            waited <= waited + {7'd0, (waited != 8'd255)};
          end else begin
            waited <= 8'd0;
          end
          if (pop) begin
            checked <= 1'b0;
          end else if (head_checked & check_full[m]) begin
            checked <= 1'b1;
          end
          for (index = 0; index < 16; index = index + 1) begin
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
          head <= head + {3'd0, pop};
          tail <= tail + {3'd0, ctx_here} + {3'd0, stage_here};
          count <= count + {4'd0, ctx_here} + {4'd0, stage_here} - {4'd0, pop};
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
  // Per macro, a refill set comes first, then an urgent clear, then the held
  // sets when the doorbell goes to another row, then a clear whose row holds
  // other bits, then the held sets and the doorbell. A doorbell that does
  // not get the port is held with the other sets of its row, so doorbells to
  // one row leave the port to the clears. Every candidate on the chosen row
  // joins the masked write, and a set beats a clear of the same bit. A row
  // without a summary bit is written whole.
  wire [63:0] set_bits [0:1];
  wire [63:0] refill_onehot;
  wire [63:0] doorbell_onehot;
  wire [1:0]  take_held;
  wire [1:0]  hold_doorbell;
  wire [6:0]  held_rows [0:1];

  assign refill_onehot = 64'd1 << refill_qpn[5:0];
  assign doorbell_onehot = 64'd1 << doorbell_qpn[5:0];

  generate
    for (m = 0; m < 2; m = m + 1) begin : g_arbiter
      reg        held_valid;
      reg [6:0]  held_row;
      reg [63:0] held_bits;

      wire refill_here;
      wire doorbell_here;
      wire doorbell_with_held;
      wire held_first;

      assign refill_here = refill_valid & (refill_qpn[6] == m);
      assign doorbell_here = doorbell_valid & (doorbell_qpn[6] == m);
      assign doorbell_with_held = ~held_valid | (doorbell_qpn[13:7] == held_row);
      assign clear_write[m] = clear_valid[m] & (clear_urgent[m] | clear_checked[m]);
      assign held_first = doorbell_here & ~doorbell_with_held;

      assign port_busy[m] = refill_here | clear_write[m] | held_valid | doorbell_here;
      assign write_row[m] = refill_here ? refill_qpn[13:7] :
                            (clear_write[m] & clear_urgent[m]) ? clear_head_row[m] :
                            held_first ? held_row :
                            clear_write[m] ? clear_head_row[m] :
                            held_valid ? held_row : doorbell_qpn[13:7];

      assign take_refill[m] = refill_here;
      assign take_held[m] = held_valid & (held_row == write_row[m]);
      assign take_doorbell[m] = doorbell_here & (doorbell_qpn[13:7] == write_row[m]);
      assign hold_doorbell[m] = doorbell_here & ~take_doorbell[m] & (doorbell_with_held | take_held[m]);
      assign head_writes[m] = clear_write[m] & ~refill_here & (clear_urgent[m] | ~held_first);
      assign probe[m] = clear_valid[m] & ~clear_write[m] & ~(check_valid[m] & (clear_head_row[m] == check_row[m]));

      assign held_rows[m] = held_row;
      assign set_bits[m] = ({64{take_refill[m]}} & refill_onehot) | ({64{take_doorbell[m]}} & doorbell_onehot) | ({64{take_held[m]}} & held_bits);

      always @(posedge clk) begin
        if (rst) begin
          held_valid <= 1'b0;
        end else begin
          held_valid <= (held_valid & ~take_held[m]) | hold_doorbell[m];
        end
      end

      always @(posedge clk) begin
        if (hold_doorbell[m]) begin
          held_row <= doorbell_qpn[13:7];
          held_bits <= ({64{held_valid & ~take_held[m]}} & held_bits) | doorbell_onehot;
        end
      end
    end
  endgenerate

  assign doorbell_taken = |(take_doorbell | hold_doorbell);

  // PICK SEARCH
  // The next non-empty row after the last one searched, round robin, is
  // registered ahead of its leaf read. A row of a macro whose picks are
  // stopped is passed over without a read, and the search comes back to it.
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
  wire         row_skip;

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
    end else if (~row_valid | row_read | row_skip) begin
      row_valid <= |summary;
      search_pointer <= next_row;
    end
  end

  always @(posedge clk) begin
    if (~row_valid | row_read | row_skip) begin
      row <= next_row;
    end
  end

  // LEAF READ PORTS
  // A head clear reads its row in the cycle it wins the write port, or while
  // it is not yet let write, both for the summary. The pick reads a row once
  // the bits of the last one are used up.
  reg         return_valid;
  reg  [7:0]  return_row;
  reg  [63:0] remainder;
  reg  [7:0]  remainder_row;

  wire        row_read_wanted;
  wire [1:0]  read_enable;
  wire [1:0]  check_read;
  wire [1:0]  row_empty;
  wire        refill_row_empty;
  wire        doorbell_row_empty;

  assign refill_row_empty = ~summary[refill_qpn[13:6]];
  assign doorbell_row_empty = ~summary[doorbell_qpn[13:6]];
  wire [6:0]  read_row [0:1];
  wire [63:0] read_data [0:1];
  wire [1:0]  write_enable;
  wire [6:0]  write_address [0:1];
  wire [63:0] write_data [0:1];
  wire [63:0] write_mask [0:1];

  assign row_read_wanted = row_valid & ~(|remainder) & ~return_valid;
  assign check_read = head_writes | probe;
  assign row_read = row_read_wanted & ~check_read[row[0]] & ~pick_pause[row[0]];
  assign row_skip = row_read_wanted & pick_pause[row[0]];

  generate
    for (m = 0; m < 2; m = m + 1) begin : g_leaf
      assign read_enable[m] = check_read[m] | (row_read & (row[0] == m));
      assign read_row[m] = check_read[m] ? clear_head_row[m] : row[7:1];

      assign row_empty[m] = (take_refill[m] & refill_row_empty) | (take_doorbell[m] & doorbell_row_empty) | (take_held[m] & ~summary[2 * held_rows[m] + m]);
      assign write_enable[m] = ~sweep_done | take_refill[m] | take_doorbell[m] | take_held[m] | take_clear[m];
      assign write_address[m] = sweep_done ? write_row[m] : sweep_row;
      assign write_data[m] = sweep_done ? set_bits[m] : 64'd0;
      assign write_mask[m] = (sweep_done & ~row_empty[m]) ? (set_bits[m] | clear_bits[m]) : {64{1'b1}};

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
  // A row read for a clear is checked one cycle later, on the data read
  // before the write of that cycle, less the clears written with the read
  // and less the head clear if it still waits on that row. There is no check
  // when a set reached the row in the cycle of the read, and a set in the
  // cycle of the check keeps the row marked.
  wire [255:0] check_clears;

  generate
    for (m = 0; m < 2; m = m + 1) begin : g_check
      wire [127:0] row_clears;

      assign check_empty[m] = check_valid[m] & check_clean[m] & ~(|(read_data[m] & ~check_bits[m] & ~check_found[m]));
      assign check_full[m] = check_valid[m] & check_clean[m] & (|(read_data[m] & ~check_bits[m] & ~check_found[m]));
      assign row_clears = {128{check_empty[m]}} & (128'd1 << check_row[m]);

      always @(posedge clk) begin
        if (rst) begin
          check_valid[m] <= 1'b0;
        end else begin
          check_valid[m] <= check_read[m];
        end
      end

      always @(posedge clk) begin
        if (check_read[m]) begin
          check_row[m] <= clear_head_row[m];
          check_bits[m] <= {64{head_writes[m]}} & clear_bits[m];
          check_clean[m] <= ~((take_refill[m] | take_doorbell[m] | take_held[m]) & (write_row[m] == clear_head_row[m]));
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
  // A clear written to that row, or leaving it on an empty check, is removed
  // from the remainder. The row is dropped while its macro's picks are
  // stopped, since its bits stay in the leaf and the search returns to it.
  wire [63:0] pick_source;
  wire [7:0]  pick_row;
  wire        pick_load;
  wire [5:0]  pick_bit;
  wire [63:0] pick_left;
  wire [63:0] clear_to_row;
  wire [63:0] empty_to_row;

  assign pick_source = return_valid ? read_data[return_row[0]] : remainder;
  assign pick_row = return_valid ? return_row : remainder_row;
  assign pick_bit = lowest64(pick_source);
  assign pick_load = (|pick_source) & (~pick_valid | pick_ready) & ~pick_pause[pick_row[0]];
  assign pick_left = pick_load ? (pick_source & ~(64'd1 << pick_bit)) : pick_source;
  assign clear_to_row = (write_row[pick_row[0]] == pick_row[7:1]) ? clear_bits[pick_row[0]] : 64'd0;
  assign empty_to_row = (check_empty[pick_row[0]] & (check_row[pick_row[0]] == pick_row[7:1])) ? check_found[pick_row[0]] : 64'd0;

  always @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      remainder <= 64'd0;
      pick_valid <= 1'b0;
    end else begin
      return_valid <= row_read;
      remainder <= {64{~pick_pause[pick_row[0]]}} & pick_left & ~clear_to_row & ~empty_to_row;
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
