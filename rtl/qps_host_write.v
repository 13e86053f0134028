// Host write arbiter and the hw_ output register.
module qps_host_write (
  input  wire         clk,
  input  wire         rst,
  input  wire         port_rst,
  input  wire         scan_en,

  // CQES
  input  wire         cqe_valid,
  output wire         cqe_ready,
  input  wire [63:0]  cqe_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0] cqe_data,                 // [254:144] zero
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         cqe_in_transport,
  output wire         cqe_left,                 // a CQE left transport in the cycle before

  // EQES
  input  wire         eqe_valid,
  output wire         eqe_ready,
  input  wire [63:0]  eqe_addr,
  input  wire [255:0] eqe_data,

  // CONTEXT WRITE-BACKS
  input  wire         wb_valid,
  output wire         wb_ready,
  input  wire [63:0]  wb_addr,
  input  wire [255:0] wb_data,
  output wire         wb_done,                  // a write-back has left on hw_

  // REPLIES
  input  wire         rep_valid,
  output wire         rep_ready,
  input  wire [63:0]  rep_addr,
  input  wire [255:0] rep_data,

  // HOST WRITE PORT
  output wire         hw_valid,
  input  wire         hw_ready,
  output wire [63:0]  hw_addr,
  output wire [255:0] hw_data
);

  // CQE transport register
  reg          transport_valid;
  reg  [63:0]  transport_addr;
  reg          transport_owner;
  reg  [143:0] transport_data;

  // output register and the beat waiting behind it
  reg          out_valid;
  reg  [319:0] out_beat;
  reg          out_is_wb;
  reg          spare_valid;
  reg  [319:0] spare;
  reg          spare_is_wb;
  reg          wb_done_q;
  reg          cqe_left_q;

  reg  [2:0]   last_grant;                      // one-hot: EQE, write-back, reply
  reg  [1:0]   seen [0:2];                      // CQEs gone ahead of each other source
  reg          cqe_ready_q;

  wire         transport_load;
  wire         transport_next;
  wire         spare_next;
  wire         transport_clk;
  wire         out_free;
  wire         out_load;
  wire         out_clk;
  wire         spare_load;
  wire         spare_clk;
  wire [2:0]   request;
  wire [2:0]   due;
  wire         due_any;
  wire [2:0]   eligible;
  wire [2:0]   grant;
  wire         cqe_push;
  wire         other_push;
  wire         push;
  wire         fair_next;

  integer      source;
  wire [319:0] winner;
  wire         winner_is_wb;
  wire [319:0] out_next;

  // SHARE OF THE OTHER SOURCES
  // A source that has seen two CQEs leave while it waited goes ahead of the
  // next CQE, so a slow hw_ backs up into cmp_ready instead of starving it.
  // An EQE cannot pass its own CQE that way, because that CQE had reached the
  // transport register or beyond when the EQE was picked.
  assign request = {rep_valid, wb_valid, eqe_valid};
  assign due = request & {seen[2] == 2'd2, seen[1] == 2'd2, seen[0] == 2'd2};
  assign due_any = |due;
  assign eligible = transport_valid ? due : request;

  // ROUND ROBIN OF THE OTHER SOURCES
  assign grant[0] = eligible[0] & (last_grant[2] | (last_grant[0] & ~eligible[1] & ~eligible[2]) | (last_grant[1] & ~eligible[2]));
  assign grant[1] = eligible[1] & (last_grant[0] | (last_grant[1] & ~eligible[2] & ~eligible[0]) | (last_grant[2] & ~eligible[0]));
  assign grant[2] = eligible[2] & (last_grant[1] | (last_grant[2] & ~eligible[0] & ~eligible[1]) | (last_grant[0] & ~eligible[1]));

  // Nothing is taken while a beat waits in the spare, so the sources never
  // see hw_ready and the pin reaches only the two output banks.
  assign cqe_push = ~spare_valid & transport_valid & ~due_any;
  assign other_push = ~spare_valid & (|eligible);
  assign push = cqe_push | other_push;

  assign cqe_ready = cqe_ready_q;
  assign eqe_ready = other_push & grant[0];
  assign wb_ready = other_push & grant[1];
  assign rep_ready = other_push & grant[2];

  always @(posedge clk) begin
    if (rst) begin
      last_grant <= 3'b100;
    end else if (other_push) begin
      last_grant <= grant;
    end
  end

  always @(posedge clk) begin
    for (source = 0; source < 3; source = source + 1) begin
      if (rst) begin
        seen[source] <= 2'd0;
      end else if (other_push && grant[source]) begin
        seen[source] <= 2'd0;
      end else if (cqe_push && request[source] && seen[source] != 2'd2) begin
        seen[source] <= seen[source] + 2'd1;
      end
    end
  end

  // A source that is due next cycle is still waiting then, because a valid
  // stays high until it is taken.
  assign fair_next = ((seen[0] == 2'd2) | (cqe_push & request[0] & (seen[0] == 2'd1))) & ~(other_push & grant[0]) |
                     ((seen[1] == 2'd2) | (cqe_push & request[1] & (seen[1] == 2'd1))) & ~(other_push & grant[1]) |
                     ((seen[2] == 2'd2) | (cqe_push & request[2] & (seen[2] == 2'd1))) & ~(other_push & grant[2]);

  assign winner_is_wb = ~cqe_push & grant[1];
  assign winner = cqe_push ? {transport_addr, transport_owner, 111'd0, transport_data} :
                  grant[0] ? {eqe_addr, eqe_data} :
                  grant[1] ? {wb_addr, wb_data} :
                  {rep_addr, rep_data};

  // CQE TRANSPORT
  assign transport_load = cqe_valid & cqe_ready;

  // The transport register leaves when the spare is empty and no other
  // source is due, so the ready flop is high when it will be empty or leave.
  assign transport_next = transport_load | (transport_valid & ~cqe_push);

  always @(posedge clk) begin
    if (rst) begin
      transport_valid <= 1'b0;
      cqe_ready_q <= 1'b0;
    end else begin
      transport_valid <= transport_next;
      cqe_ready_q <= ~transport_next | (~spare_next & ~fair_next);
    end
  end

  qps_clock_gate u_transport_gate (
    .clk       (clk),
    .enable    (transport_load),
    .scan_en   (scan_en),
    .gated_clk (transport_clk)
  );

  // CQE bits [254:144] are zero by format, so they are not stored.
  always @(posedge transport_clk) begin
    transport_addr <= cqe_addr;
    transport_owner <= cqe_data[255];
    transport_data <= cqe_data[143:0];
  end

  // OUTPUT REGISTER
  assign out_free = ~out_valid | hw_ready;
  assign out_load = out_free & (spare_valid | push);
  assign spare_load = push & ~out_free;
  assign out_next = spare_valid ? spare : winner;

  always @(posedge clk) begin
    if (port_rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid | push;
    end
  end

  assign spare_next = spare_valid ? ~out_free : spare_load;

  always @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_next;
    end
  end

  qps_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always @(posedge out_clk) begin
    out_beat <= out_next;
    out_is_wb <= spare_valid ? spare_is_wb : winner_is_wb;
  end

  qps_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always @(posedge spare_clk) begin
    spare <= winner;
    spare_is_wb <= winner_is_wb;
  end

  // WRITE-BACK DONE AND CQE DEPARTURES
  always @(posedge clk) begin
    if (rst) begin
      wb_done_q <= 1'b0;
      cqe_left_q <= 1'b0;
    end else begin
      wb_done_q <= out_valid & hw_ready & out_is_wb;
      cqe_left_q <= cqe_push;
    end
  end

  assign wb_done = wb_done_q;
  assign cqe_in_transport = transport_valid;
  assign cqe_left = cqe_left_q;

  assign hw_valid = out_valid;
  assign hw_addr = out_beat[319:256];
  assign hw_data = out_beat[255:0];

endmodule
