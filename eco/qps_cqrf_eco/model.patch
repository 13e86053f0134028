--- a/model/qps_ref.sv
+++ b/model/qps_ref.sv
@@ -144,6 +144,7 @@
       bit [63:0]       address;
       bit [255:0]      data;
       longint unsigned accepted;
+      longint unsigned taken;            // cmp_ transfer of its record
       int unsigned     order;
     } cqe_t;
 
@@ -215,12 +216,27 @@
       int unsigned refill;
       int unsigned command;
       int unsigned status;
+      bit          count_read;           // STATUS read, [47:32] checked against the drops
+      longint unsigned taken;            // db_ transfer of its last beat
     } reply_t;
 
+    // A record for a disabled CQ leaves stage B no earlier than two cycles
+    // after its cmp_ transfer and is first seen by a read decoded three
+    // cycles after it leaves. The ports show neither cycle, so each drop
+    // keeps the latest cycle it can have left, once known.
+    typedef struct {
+      longint unsigned taken;
+      bit              left;
+      longint unsigned left_by;
+    } drop_t;
+
     qps_memory   memory;
     bit [63:0]   regs [0:6];
     int unsigned reply_count;
     int unsigned error_packets;
+    drop_t       drops [$];              // in pick order, not yet seen by every later read
+    int unsigned drops_counted;          // seen by every later read
+    int unsigned drops_total;
     bit [63:0]   packet [$];
     reply_t      replies [$];
     qps_qp       qps [int unsigned];
@@ -262,6 +278,9 @@
         regs[r] = 0;
       reply_count = 0;
       error_packets = 0;
+      drops.delete();
+      drops_counted = 0;
+      drops_total = 0;
       packet.delete();
       replies.delete();
       foreach (cqs[c])
@@ -432,6 +451,8 @@
       r.refill = refill;
       r.command = command;
       r.status = status;
+      r.count_read = 0;
+      r.taken = cycle;
       replies.push_back(r);
       reply_count++;
     endfunction
@@ -460,10 +481,13 @@
           if (index == REG_STATUS) begin
             value = {32'd0, error_packets[15:0], 16'd0};
             mask[64] = 0;
+            mask[111:96] = '0;
           end else begin
             value = regs[index];
           end
           add_reply(first, value, STATUS_OK, command, -1, 0, mask);
+          if (index == REG_STATUS)
+            replies[replies.size() - 1].count_read = 1;
         end
         CMD_QP_SET_SQ, CMD_QP_SET_STATE, CMD_QP_CREDIT: begin
           if (index > 16383) begin
@@ -567,19 +591,26 @@
     endfunction
 
     // COMPLETIONS
-    function void completion(bit [127:0] record);
+    // taken is the record's cmp_ transfer, when it was applied later
+    function void completion(bit [127:0] record, longint unsigned taken = 0);
       int unsigned cqn = record[24:16];
       qps_cq c = cqs[cqn];
       qps_cq::cqe_t cqe;
       bit [3:0] log = regs[REG_CQ_LOG][3:0];
-      if (!c.enable)
+      if (taken == 0)
+        taken = cycle;
+      if (!c.enable) begin
+        drops.push_back('{taken, 0, 0});
+        drops_total++;
         return;
+      end
       cqe.address = cqe_address(cqn, c.pi);
       cqe.data = '0;
       cqe.data[127:0] = record;
       cqe.data[143:128] = c.pi;
       cqe.data[255] = ((c.pi >> log) & 1) == 0;
       cqe.accepted = cycle;
+      cqe.taken = taken;
       c.generated++;
       cqe.order = c.generated;
       c.expected.push_back(cqe);
@@ -588,6 +619,61 @@
         raise(cqn, c.generated);
     endfunction
 
+    // DISABLED-CQ RECORDS
+    // Records leave stage B one at a time in pick order, and a CQE leaves on
+    // hw_ three or more cycles after its record left. A CQE seen in cycle w
+    // therefore bounds every earlier record by w - 3.
+    function void drops_left_before(longint unsigned taken, longint unsigned by);
+      foreach (drops[i])
+        if (drops[i].taken < taken && (!drops[i].left || drops[i].left_by > by)) begin
+          drops[i].left = 1;
+          drops[i].left_by = by;
+        end
+      settle_drops();
+    endfunction
+
+    // The bench calls this once the record path has been idle long enough
+    // that every record taken so far has left stage B.
+    function void records_left(longint unsigned by);
+      drops_left_before(cycle + 1, by);
+    endfunction
+
+    // A drop is folded into the count once every read still to be checked
+    // and every later one was decoded three or more cycles after it left.
+    function void settle_drops();
+      longint unsigned first_read = cycle + 1;
+      foreach (replies[i])
+        if (replies[i].count_read && replies[i].taken < first_read)
+          first_read = replies[i].taken;
+      while (drops.size() > 0 && drops[0].left && drops[0].left_by + 2 <= first_read) begin
+        void'(drops.pop_front());
+        drops_counted++;
+      end
+    endfunction
+
+    // A read is decoded after the cycle its last beat is taken and before
+    // the cycle its reply is written.
+    function void check_drop_count(bit [15:0] count, longint unsigned taken);
+      int unsigned low = drops_counted;
+      int unsigned high = drops_counted;
+      foreach (drops[i]) begin
+        if (drops[i].left && drops[i].left_by + 2 <= taken)
+          low++;
+        if (drops[i].taken + 6 <= cycle)
+          high++;
+      end
+      low = low < 65535 ? low : 65535;
+      high = high < 65535 ? high : 65535;
+      if (count < low || count > high) begin
+        if (low == high)
+          bench_fail($sformatf("reply %0d: STATUS [47:32] %0d, expected %0d", replies_seen, count, low));
+        else
+          bench_fail($sformatf("reply %0d: STATUS [47:32] %0d, expected %0d to %0d", replies_seen, count, low,
+                               high));
+      end
+      settle_drops();
+    endfunction
+
     // WQE ISSUE
     // Each QP's WQEs are checked against its own fetch index and PSN, so the
     // order within a QP is checked and the order between QPs is left free.
@@ -647,6 +733,8 @@
       reply_t r = replies.pop_front();
       if (((data ^ r.data) & r.mask) != 0)
         bench_fail($sformatf("reply %0d: %0h, expected %0h", replies_seen, data[159:0], r.data[159:0]));
+      if (r.count_read)
+        check_drop_count(data[111:96], r.taken);
       if (r.qpn >= 0 && qps.exists(r.qpn))
         qps[r.qpn].refill_pending -= r.refill;
       last_kind = KIND_REPLY;
@@ -669,6 +757,7 @@
       if (address != cqe.address || data != cqe.data)
         bench_fail($sformatf("CQ %0d CQE at %0h data %0h, expected at %0h data %0h", cqn, address,
                              data[159:0], cqe.address, cqe.data[159:0]));
+      drops_left_before(cqe.taken, cycle - 3);
       c.observed++;
       c.observed_pi = data[143:128] + 16'd1;
       foreach (eqs[e])
