package qps_ref_pkg;

  // BENCH STATUS
  int unsigned     fail_count = 0;
  longint unsigned cycle = 0;

  function automatic void bench_fail(string text);
    fail_count++;
    if (fail_count <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  // REPLY STATUS
  localparam int STATUS_OK          = 0;
  localparam int STATUS_FRAMING     = 1;
  localparam int STATUS_BAD_COMMAND = 2;
  localparam int STATUS_BAD_INDEX   = 3;

  // REGISTERS
  localparam int REG_CTX_BASE   = 0;
  localparam int REG_CQ_BASE    = 1;
  localparam int REG_CQ_LOG     = 2;
  localparam int REG_EQ_BASE    = 3;
  localparam int REG_EQ_LOG     = 4;
  localparam int REG_REPLY_BASE = 5;
  localparam int REG_REPLY_LOG  = 6;
  localparam int REG_STATUS     = 7;

  // COMMANDS
  localparam int CMD_WRITE_REG    = 0;
  localparam int CMD_READ_REG     = 1;
  localparam int CMD_QP_SET_SQ    = 2;
  localparam int CMD_QP_SET_STATE = 3;
  localparam int CMD_QP_CREDIT    = 4;
  localparam int CMD_CQ_SET       = 5;
  localparam int CMD_EQ_SET       = 6;

  typedef enum int {KIND_NONE, KIND_REPLY, KIND_CQE, KIND_EQE, KIND_WRITEBACK} write_kind_t;

  // HOST MEMORY
  // Lines of 32 bytes. Posted writes of the host interface wait in a list
  // until their commit cycle, and writes to one line commit in order.
  class qps_memory;
    typedef struct {
      longint unsigned line;
      bit [255:0]      data;
      longint unsigned commit;
    } write_t;

    bit [255:0]      lines [longint unsigned];
    write_t          pending [$];
    longint unsigned last_commit [longint unsigned];

    function bit [255:0] read(bit [63:0] address);
      longint unsigned key = address >> 5;
      if (lines.exists(key))
        return lines[key];
      return '0;
    endfunction

    function void write(bit [63:0] address, bit [255:0] data);
      lines[address >> 5] = data;
    endfunction

    function void post(bit [63:0] address, bit [255:0] data, longint unsigned commit);
      longint unsigned key = address >> 5;
      if (last_commit.exists(key) && last_commit[key] > commit)
        commit = last_commit[key];
      last_commit[key] = commit;
      pending.push_back('{key, data, commit});
    endfunction

    function void commit_due(longint unsigned now);
      int i = 0;
      while (i < pending.size()) begin
        if (pending[i].commit <= now) begin
          lines[pending[i].line] = pending[i].data;
          pending.delete(i);
        end else begin
          i++;
        end
      end
    endfunction

    // latest commit cycle of the writes now pending to this line, 0 if none
    function longint unsigned pending_until(bit [63:0] address);
      longint unsigned key = address >> 5;
      longint unsigned free_at = 0;
      foreach (pending[i])
        if (pending[i].line == key && pending[i].commit > free_at)
          free_at = pending[i].commit;
      return free_at;
    endfunction

    function bit [255:0] read_latest(bit [63:0] address);
      longint unsigned key = address >> 5;
      bit [255:0] data = read(address);
      foreach (pending[i])
        if (pending[i].line == key)
          data = pending[i].data;
      return data;
    endfunction
  endclass

  // QUEUE PAIR
  class qps_qp;
    int unsigned number;
    bit [63:0]   sq_base;
    bit [4:0]    log;
    bit [15:0]   fetch;                  // next WQE to issue
    bit [23:0]   psn;
    int unsigned credit;
    bit          enable;
    bit [129:0]  kept;
    int unsigned refill_pending;         // credit added but not yet confirmed by its reply
    bit          kick;                   // ready bit known set since the QP last stood still
    int unsigned issued;

    function void load(bit [255:0] image);
      sq_base = image[63:0];
      fetch   = image[79:64];
      psn     = image[103:80];
      credit  = image[119:104];
      log     = image[124:120];
      enable  = image[125];
      kept    = image[255:126];
    endfunction

    function bit [63:0] slot(bit [15:0] index);
      bit [15:0] mask = (16'd1 << log) - 16'd1;
      if (log >= 16)
        mask = 16'hffff;
      return sq_base + 64'(index & mask) * 64;
    endfunction

    function bit owner(bit [15:0] index);
      return ((index >> log) & 16'd1) == 0;
    endfunction
  endclass

  // COMPLETION QUEUE
  class qps_cq;
    typedef struct {
      bit [63:0]       address;
      bit [255:0]      data;
      longint unsigned accepted;
      int unsigned     order;
    } cqe_t;

    bit [15:0]   pi;
    bit [15:0]   ci;
    bit [3:0]    eqn;
    bit          armed;
    bit          solicited;
    bit          enable;
    cqe_t        expected [$];
    int unsigned generated;              // CQEs expected since reset
    int unsigned observed;               // CQEs seen on hw_ since reset
    bit [15:0]   observed_pi;            // producer index after the last CQE seen

    function void clear();
      pi = 0;
      ci = 0;
      eqn = 0;
      armed = 0;
      solicited = 0;
      enable = 0;
      expected.delete();
      generated = 0;
      observed = 0;
      observed_pi = 0;
    endfunction
  endclass

  // EVENT QUEUE
  class qps_eq;
    typedef struct {
      int unsigned     cqn;
      int unsigned     cqe_needed;       // CQEs of that CQ that must be seen before the EQE
      longint unsigned cqe_seen;         // cycle that CQE was written, 0 before
    } event_t;

    bit [15:0]       pi;                 // producer index of the next EQE seen
    bit [15:0]       period;
    bit              enable;
    event_t          due [$];
    bit              set_pending;        // an EQ_SET waits for the held EQEs to leave
    int unsigned     set_remaining;
    bit [15:0]       set_pi;
    longint unsigned last_eqe;
    int unsigned     observed;
    int unsigned     delay_max;          // longest wait of an EQE after its CQE

    function void clear();
      pi = 0;
      period = 0;
      enable = 0;
      due.delete();
      set_pending = 0;
      set_remaining = 0;
      set_pi = 0;
      last_eqe = 0;
      observed = 0;
      delay_max = 0;
    endfunction
  endclass

  // REFERENCE MODEL
  class qps_ref;
    typedef struct {
      bit [63:0]   address;
      bit [255:0]  data;
      bit [255:0]  mask;                 // bits compared
      int          qpn;                  // QP_CREDIT only, else -1
      int unsigned refill;
      int unsigned command;
      int unsigned status;
    } reply_t;

    qps_memory   memory;
    bit [63:0]   regs [0:6];
    int unsigned reply_count;
    int unsigned error_packets;
    bit [63:0]   packet [$];
    reply_t      replies [$];
    qps_qp       qps [int unsigned];
    qps_cq       cqs [0:511];
    qps_eq       eqs [0:15];

    // statistics
    int unsigned wqes;
    int unsigned cqes;
    int unsigned eqes;
    int unsigned writebacks;
    int unsigned replies_seen;
    int unsigned cqe_latency_max;
    int unsigned eqe_spacing_min;

    // last host write, for the caller
    write_kind_t last_kind;
    int unsigned last_index;
    reply_t      last_reply;
    bit [255:0]  last_data;

    function new(qps_memory memory);
      this.memory = memory;
      foreach (cqs[c])
        cqs[c] = new();
      foreach (eqs[e])
        eqs[e] = new();
      reset_clk();
    endfunction

    // CLK RESET
    // Registers, CQ and EQ state, framing and the reply count restart. The
    // cached contexts are lost, so each QP restarts from its image in host
    // memory, including write-backs still on their way to it. The image is
    // taken at the old CTX_BASE, which the runs write again after the reset.
    function void reset_clk();
      bit [63:0] ctx_base = regs[REG_CTX_BASE];
      foreach (regs[r])
        regs[r] = 0;
      reply_count = 0;
      error_packets = 0;
      packet.delete();
      replies.delete();
      foreach (cqs[c])
        cqs[c].clear();
      foreach (eqs[e])
        eqs[e].clear();
      foreach (qps[q]) begin
        qps[q].load(memory.read_latest(ctx_base + 64'(q) * 32));
        qps[q].refill_pending = 0;
        qps[q].kick = 0;
      end
      wqes = 0;
      cqes = 0;
      eqes = 0;
      writebacks = 0;
      replies_seen = 0;
      cqe_latency_max = 0;
      eqe_spacing_min = 1 << 30;
    endfunction

    // ADDRESSES
    function bit [63:0] ctx_address(int unsigned qpn);
      return regs[REG_CTX_BASE] + 64'(qpn) * 32;
    endfunction

    function bit [63:0] cqe_address(int unsigned cqn, bit [15:0] pi);
      bit [3:0] log = regs[REG_CQ_LOG][3:0];
      bit [63:0] slot = (64'(cqn) << log) + 64'(pi & ((17'd1 << log) - 1));
      return regs[REG_CQ_BASE] + slot * 32;
    endfunction

    function bit [63:0] eqe_address(int unsigned eqn, bit [15:0] pi);
      bit [3:0] log = regs[REG_EQ_LOG][3:0];
      bit [63:0] slot = (64'(eqn) << log) + 64'(pi & ((17'd1 << log) - 1));
      return regs[REG_EQ_BASE] + slot * 32;
    endfunction

    function bit [63:0] reply_address(int unsigned count);
      bit [3:0] log = regs[REG_REPLY_LOG][3:0];
      return regs[REG_REPLY_BASE] + 64'(count & ((1 << log) - 1)) * 32;
    endfunction

    function bit in_region(bit [63:0] address, bit [63:0] base, bit [63:0] size);
      return address >= base && address - base < size;
    endfunction

    // QP STATE
    function qps_qp qp(int unsigned qpn);
      if (!qps.exists(qpn)) begin
        qps[qpn] = new();
        qps[qpn].number = qpn;
        qps[qpn].load(memory.read_latest(ctx_address(qpn)));
        qps[qpn].refill_pending = 0;
        qps[qpn].kick = 0;
        qps[qpn].issued = 0;
      end
      return qps[qpn];
    endfunction

    // Context image placed in host memory before the block first reads it.
    function void load_qp(int unsigned qpn, bit [63:0] sq_base, bit [4:0] log, bit [15:0] fetch,
                          bit [23:0] psn, bit [15:0] credit, bit enable, bit [129:0] kept);
      bit [255:0] image;
      image[63:0] = sq_base;
      image[79:64] = fetch;
      image[103:80] = psn;
      image[119:104] = credit;
      image[124:120] = log;
      image[125] = enable;
      image[255:126] = kept;
      memory.write(ctx_address(qpn), image);
      if (qps.exists(qpn))
        qps.delete(qpn);
      check_credit(qp(qpn));
    endfunction

    // The host keeps the credit it has granted, less that of the WQEs issued,
    // within the SQ, or the owner bit cannot tell the passes of the ring apart.
    function void check_credit(qps_qp q);
      if (q.enable && q.credit > (1 << q.log))
        bench_fail($sformatf("bench broke the credit rule: QP %0d holds credit %0d on an SQ of %0d entries", q.number,
                             q.credit, 1 << q.log));
    endfunction

    function int unsigned credit_room(int unsigned qpn);
      qps_qp q = qp(qpn);
      return q.credit < (1 << q.log) ? (1 << q.log) - q.credit : 0;
    endfunction

    function bit posted(qps_qp q, bit [15:0] index);
      bit [255:0] beat0 = memory.read(q.slot(index));
      return beat0[7] == q.owner(index);
    endfunction

    function bit eligible(qps_qp q);
      return q.enable && q.credit > 0 && posted(q, q.fetch);
    endfunction

    function void settle(qps_qp q);
      if (!eligible(q))
        q.kick = 0;
    endfunction

    // The host posts a WQE by writing both beats with the owner bit of its pass.
    function void post_wqe(int unsigned qpn, bit [15:0] index, bit [255:0] beat0, bit [255:0] beat1);
      qps_qp q = qp(qpn);
      beat0[7] = q.owner(index);
      memory.write(q.slot(index), beat0);
      memory.write(q.slot(index) + 32, beat1);
    endfunction

    // DOORBELL STREAM
    function void db_beat(bit [63:0] data, bit last);
      bit [63:0] first;
      int unsigned beats;
      packet.push_back(data);
      if (!last)
        return;
      first = packet[0];
      beats = packet.size();
      case (first[63:60])
        4'h1:
          if (beats == 1)
            sq_doorbell(first[13:0]);
          else
            framing(first);
        4'h2:
          if (beats == 1)
            arm(first[8:0], first[31:16], first[32]);
          else
            framing(first);
        4'h8:
          if (beats == 2)
            configure(first, packet[1]);
          else
            framing(first);
        default:
          framing(first);
      endcase
      packet.delete();
    endfunction

    function void sq_doorbell(int unsigned qpn);
      qps_qp q = qp(qpn);
      q.kick = 1;
      settle(q);
    endfunction

    function void framing(bit [63:0] first);
      if (error_packets < 65535)
        error_packets++;
      add_reply(first, 64'd0, STATUS_FRAMING, 4'hf, -1, 0, '1);
    endfunction

    function void add_reply(bit [63:0] first, bit [63:0] second, int unsigned status, int unsigned command,
                            int qpn, int unsigned refill, bit [255:0] mask);
      reply_t r;
      bit [3:0] log = regs[REG_REPLY_LOG][3:0];
      r.address = reply_address(reply_count);
      r.data = '0;
      r.data[63:0] = first;
      r.data[127:64] = second;
      r.data[135:128] = status;
      r.data[159:144] = reply_count[15:0];
      r.data[255] = ((reply_count >> log) & 1) == 0;
      r.mask = mask;
      r.qpn = qpn;
      r.refill = refill;
      r.command = command;
      r.status = status;
      replies.push_back(r);
      reply_count++;
    endfunction

    function void configure(bit [63:0] first, bit [63:0] payload);
      int unsigned command = first[59:56];
      int unsigned index = first[15:0];
      bit [63:0] value;
      bit [255:0] mask = '1;
      qps_qp q;
      case (command)
        CMD_WRITE_REG: begin
          if (index > 7) begin
            add_reply(first, payload, STATUS_BAD_INDEX, command, -1, 0, mask);
            return;
          end
          if (index != REG_STATUS)
            regs[index] = reg_value(index, payload);
          add_reply(first, payload, STATUS_OK, command, -1, 0, mask);
        end
        CMD_READ_REG: begin
          if (index > 7) begin
            add_reply(first, 64'd0, STATUS_BAD_INDEX, command, -1, 0, mask);
            return;
          end
          if (index == REG_STATUS) begin
            value = {32'd0, error_packets[15:0], 16'd0};
            mask[64] = 0;
          end else begin
            value = regs[index];
          end
          add_reply(first, value, STATUS_OK, command, -1, 0, mask);
        end
        CMD_QP_SET_SQ, CMD_QP_SET_STATE, CMD_QP_CREDIT: begin
          if (index > 16383) begin
            add_reply(first, payload, STATUS_BAD_INDEX, command, -1, 0, mask);
            return;
          end
          q = qp(index);
          if (command == CMD_QP_SET_SQ) begin
            q.sq_base = {payload[63:6], 6'd0};
            q.log = payload[4:0];
            check_credit(q);
            settle(q);
            add_reply(first, payload, STATUS_OK, command, -1, 0, mask);
          end else if (command == CMD_QP_SET_STATE) begin
            q.fetch = payload[15:0];
            q.psn = payload[39:16];
            q.credit = payload[55:40];
            q.enable = payload[56];
            check_credit(q);
            settle(q);
            add_reply(first, payload, STATUS_OK, command, -1, 0, mask);
          end else begin
            if (q.credit == 0 && payload[15:0] != 0)
              q.kick = 1;
            q.credit = q.credit + payload[15:0];
            if (q.credit > 65535)
              q.credit = 65535;
            q.refill_pending += payload[15:0];
            check_credit(q);
            add_reply(first, payload, STATUS_OK, command, index, payload[15:0], mask);
          end
        end
        CMD_CQ_SET: begin
          if (index > 511) begin
            add_reply(first, payload, STATUS_BAD_INDEX, command, -1, 0, mask);
            return;
          end
          cqs[index].pi = payload[15:0];
          cqs[index].ci = payload[31:16];
          cqs[index].eqn = payload[35:32];
          cqs[index].enable = payload[36];
          cqs[index].armed = 0;
          cqs[index].solicited = 0;
          cqs[index].observed_pi = payload[15:0];
          add_reply(first, payload, STATUS_OK, command, -1, 0, mask);
        end
        CMD_EQ_SET: begin
          if (index > 15) begin
            add_reply(first, payload, STATUS_BAD_INDEX, command, -1, 0, mask);
            return;
          end
          eq_set(index, payload);
          add_reply(first, payload, STATUS_OK, command, -1, 0, mask);
        end
        default:
          add_reply(first, payload, STATUS_BAD_COMMAND, command, -1, 0, mask);
      endcase
    endfunction

    // The log registers hold four bits and read back without the rest.
    function bit [63:0] reg_value(int unsigned index, bit [63:0] payload);
      if (index == REG_CQ_LOG || index == REG_EQ_LOG || index == REG_REPLY_LOG)
        return {60'd0, payload[3:0]};
      return payload;
    endfunction

    // Held EQEs leave with the numbering they had, then the new producer index applies.
    function void eq_set(int unsigned eqn, bit [63:0] payload);
      qps_eq e = eqs[eqn];
      e.period = payload[15:0];
      e.enable = payload[32];
      if (e.due.size() == 0) begin
        e.pi = payload[31:16];
        e.set_pending = 0;
      end else begin
        e.set_pending = 1;
        e.set_remaining = e.due.size();
        e.set_pi = payload[31:16];
      end
    endfunction

    // EVENTS
    function void arm(int unsigned cqn, bit [15:0] ci, bit solicited);
      qps_cq c = cqs[cqn];
      c.ci = ci;
      c.solicited = solicited;
      c.armed = 1;
      if (c.pi != ci)
        raise(cqn, int'(c.generated) - int'(16'(c.pi - ci)) + 1);
    endfunction

    function void raise(int unsigned cqn, int needed);
      qps_cq c = cqs[cqn];
      qps_eq e = eqs[c.eqn];
      c.armed = 0;
      if (!e.enable)
        return;
      if (needed < 0)
        needed = 0;
      e.due.push_back('{cqn, needed, c.observed >= needed ? cycle : 0});
    endfunction

    // COMPLETIONS
    function void completion(bit [127:0] record);
      int unsigned cqn = record[24:16];
      qps_cq c = cqs[cqn];
      qps_cq::cqe_t cqe;
      bit [3:0] log = regs[REG_CQ_LOG][3:0];
      if (!c.enable)
        return;
      cqe.address = cqe_address(cqn, c.pi);
      cqe.data = '0;
      cqe.data[127:0] = record;
      cqe.data[143:128] = c.pi;
      cqe.data[255] = ((c.pi >> log) & 1) == 0;
      cqe.accepted = cycle;
      c.generated++;
      cqe.order = c.generated;
      c.expected.push_back(cqe);
      c.pi++;
      if (c.armed && (!c.solicited || record[96]))
        raise(cqn, c.generated);
    endfunction

    // WQE ISSUE
    // Each QP's WQEs are checked against its own fetch index and PSN, so the
    // order within a QP is checked and the order between QPs is left free.
    function void wqe(int unsigned qpn, bit [23:0] psn, bit [255:0] beat0, bit [255:0] beat1);
      qps_qp q;
      bit [255:0] slot0;
      bit [255:0] slot1;
      if (!qps.exists(qpn)) begin
        bench_fail($sformatf("WQE of QP %0d, which no doorbell or command named", qpn));
        return;
      end
      q = qps[qpn];
      slot0 = memory.read(q.slot(q.fetch));
      slot1 = memory.read(q.slot(q.fetch) + 32);
      if (!q.enable)
        bench_fail($sformatf("QP %0d issued WQE %0d while not enabled", qpn, q.fetch));
      if (q.credit == 0)
        bench_fail($sformatf("QP %0d issued WQE %0d at zero send credit", qpn, q.fetch));
      if (psn != q.psn)
        bench_fail($sformatf("QP %0d WQE %0d PSN %0h, expected %0h", qpn, q.fetch, psn, q.psn));
      if (slot0[7] != q.owner(q.fetch))
        bench_fail($sformatf("QP %0d issued WQE %0d, which is not posted", qpn, q.fetch));
      if (beat0 != slot0 || beat1 != slot1)
        bench_fail($sformatf("QP %0d WQE %0d data differs from the posted WQE (beat 0 %0h, posted %0h)",
                             qpn, q.fetch, beat0[63:0], slot0[63:0]));
      q.fetch++;
      q.psn++;
      if (q.credit > 0)
        q.credit--;
      q.issued++;
      wqes++;
      settle(q);
    endfunction

    // HOST WRITES
    function void host_write(bit [63:0] address, bit [255:0] data);
      bit [3:0] cq_log = regs[REG_CQ_LOG][3:0];
      bit [3:0] eq_log = regs[REG_EQ_LOG][3:0];
      last_kind = KIND_NONE;
      last_data = data;
      if (replies.size() > 0 && address == replies[0].address)
        check_reply(data);
      else if (in_region(address, regs[REG_CQ_BASE], (64'd512 << cq_log) * 32))
        check_cqe(int'(((address - regs[REG_CQ_BASE]) >> 5) >> cq_log), address, data);
      else if (in_region(address, regs[REG_EQ_BASE], (64'd16 << eq_log) * 32))
        check_eqe(int'(((address - regs[REG_EQ_BASE]) >> 5) >> eq_log), address, data);
      else if (in_region(address, regs[REG_CTX_BASE], 64'd16384 * 32) && address[4:0] == 0)
        check_writeback(int'((address - regs[REG_CTX_BASE]) >> 5), data);
      else if (replies.size() > 0)
        bench_fail($sformatf("host write to %0h is no CQE, EQE or write-back, and the next reply is due at %0h",
                             address, replies[0].address));
      else
        bench_fail($sformatf("host write to %0h is no reply, CQE, EQE or write-back", address));
    endfunction

    function void check_reply(bit [255:0] data);
      reply_t r = replies.pop_front();
      if (((data ^ r.data) & r.mask) != 0)
        bench_fail($sformatf("reply %0d: %0h, expected %0h", replies_seen, data[159:0], r.data[159:0]));
      if (r.qpn >= 0 && qps.exists(r.qpn))
        qps[r.qpn].refill_pending -= r.refill;
      last_kind = KIND_REPLY;
      last_index = replies_seen;
      last_reply = r;
      replies_seen++;
    endfunction

    function void check_cqe(int unsigned cqn, bit [63:0] address, bit [255:0] data);
      qps_cq c = cqs[cqn];
      qps_cq::cqe_t cqe;
      int unsigned latency;
      last_kind = KIND_CQE;
      last_index = cqn;
      if (c.expected.size() == 0) begin
        bench_fail($sformatf("CQE of CQ %0d at %0h that no completion asked for", cqn, address));
        return;
      end
      cqe = c.expected.pop_front();
      if (address != cqe.address || data != cqe.data)
        bench_fail($sformatf("CQ %0d CQE at %0h data %0h, expected at %0h data %0h", cqn, address,
                             data[159:0], cqe.address, cqe.data[159:0]));
      c.observed++;
      c.observed_pi = data[143:128] + 16'd1;
      foreach (eqs[e])
        foreach (eqs[e].due[i])
          if (eqs[e].due[i].cqn == cqn && eqs[e].due[i].cqe_seen == 0 && eqs[e].due[i].cqe_needed <= c.observed)
            eqs[e].due[i].cqe_seen = cycle;
      latency = int'(cycle - cqe.accepted);
      if (latency > cqe_latency_max)
        cqe_latency_max = latency;
      cqes++;
    endfunction

    function void check_eqe(int unsigned eqn, bit [63:0] address, bit [255:0] data);
      qps_eq e = eqs[eqn];
      bit [255:0] expected;
      bit [3:0] log = regs[REG_EQ_LOG][3:0];
      int found = -1;
      last_kind = KIND_EQE;
      last_index = eqn;
      if (e.set_pending && e.set_remaining == 0) begin
        e.pi = e.set_pi;
        e.set_pending = 0;
      end
      foreach (e.due[i])
        if (found < 0 && e.due[i].cqn == data[8:0])
          found = i;
      if (found < 0) begin
        bench_fail($sformatf("EQ %0d EQE for CQ %0d that no event raised", eqn, data[8:0]));
        return;
      end
      expected = '0;
      expected[8:0] = data[8:0];
      expected[19:16] = eqn;
      expected[47:32] = e.pi;
      expected[255] = ((e.pi >> log) & 1) == 0;
      if (address != eqe_address(eqn, e.pi) || data != expected)
        bench_fail($sformatf("EQ %0d EQE at %0h data %0h, expected at %0h data %0h", eqn, address,
                             data[63:0], eqe_address(eqn, e.pi), expected[63:0]));
      if (cqs[data[8:0]].observed < e.due[found].cqe_needed)
        bench_fail($sformatf("EQ %0d EQE for CQ %0d left before the CQE that raised it", eqn, data[8:0]));
      else if (cycle - e.due[found].cqe_seen > e.delay_max)
        e.delay_max = int'(cycle - e.due[found].cqe_seen);
      if (e.observed > 0 && cycle - e.last_eqe < eqe_spacing_min)
        eqe_spacing_min = int'(cycle - e.last_eqe);
      e.due.delete(found);
      e.last_eqe = cycle;
      e.observed++;
      e.pi++;
      if (e.set_pending)
        e.set_remaining--;
      eqes++;
    endfunction

    // A write-back may run ahead of the issued WQEs by the fetches still in
    // flight, by the same count in fetch index, PSN and credit, and its credit
    // may lack refills whose replies are still due. The fetches in flight hold
    // credit, so there are never more of them than SQ entries.
    function void check_writeback(int unsigned qpn, bit [255:0] data);
      qps_qp q;
      bit [15:0] ahead;
      bit [23:0] psn_ahead;
      int unsigned credit;
      int unsigned top;
      int unsigned bottom;
      last_kind = KIND_WRITEBACK;
      last_index = qpn;
      writebacks++;
      if (!qps.exists(qpn)) begin
        bench_fail($sformatf("write-back of QP %0d, which the block never used", qpn));
        return;
      end
      q = qps[qpn];
      ahead = data[79:64] - q.fetch;
      psn_ahead = data[103:80] - q.psn;
      credit = data[119:104];
      if (data[63:0] != q.sq_base || data[124:120] != q.log || data[125] != q.enable || data[255:126] != q.kept)
        bench_fail($sformatf("QP %0d write-back %0h differs in base, log, enable or kept bits", qpn, data));
      if (ahead > 64 || ahead > (1 << q.log) || psn_ahead != 24'(ahead)) begin
        bench_fail($sformatf("QP %0d write-back fetch index %0d PSN %0h, expected %0d and %0h or ahead by the same count",
                             qpn, data[79:64], data[103:80], q.fetch, q.psn));
        return;
      end
      top = q.credit >= ahead ? q.credit - ahead : 0;
      bottom = top >= q.refill_pending ? top - q.refill_pending : 0;
      if (credit > top || credit < bottom)
        bench_fail($sformatf("QP %0d write-back credit %0d, expected %0d to %0d", qpn, credit, bottom, top));
    endfunction

    // END OF RUN
    function void final_check();
      if (replies.size() > 0)
        bench_fail($sformatf("%0d replies never written, the first at %0h", replies.size(), replies[0].address));
      foreach (cqs[c])
        if (cqs[c].expected.size() > 0)
          bench_fail($sformatf("CQ %0d: %0d CQEs never written", c, cqs[c].expected.size()));
      foreach (eqs[e])
        if (eqs[e].due.size() > 0)
          bench_fail($sformatf("EQ %0d: %0d EQEs never written, the first for CQ %0d", e, eqs[e].due.size(),
                               eqs[e].due[0].cqn));
      foreach (qps[n])
        if (qps[n].kick && eligible(qps[n]))
          bench_fail($sformatf("QP %0d stopped at posted WQE %0d with credit %0d after its doorbell", n,
                               qps[n].fetch, qps[n].credit));
    endfunction

    function int unsigned events_due(int unsigned eqn);
      return eqs[eqn].due.size();
    endfunction
  endclass

endpackage
