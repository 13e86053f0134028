--- a/tb/qps_tb.sv
+++ b/tb/qps_tb.sv
@@ -269,6 +269,15 @@
   longint unsigned meet_write_at [$];
   longint unsigned meet_last_write = 0;
 
+  // disabled-CQ records
+  // With no cmp_ transfer and nothing offered on hw_ for this many cycles,
+  // no CQE can hold stage B and no EQ queue can be full, so every record
+  // taken has left stage B.
+  localparam int   RETIRE_QUIET = 16;
+  int unsigned     record_quiet = 0;
+  int unsigned     records_after_reset = 0;
+  bit              drop_mix = 0;          // directed runs mix in records for disabled CQs
+
   // previous output values, for the hold rule
   bit              rr_hold = 0;
   bit [71:0]       rr_prev;
@@ -279,6 +288,8 @@
 
   string           test_name = "workload";
   bit              trace = 0;
+  localparam real  RUN_WATCHDOG_NS = 120000.0;
+  real             watchdog_ns = RUN_WATCHDOG_NS;
 
   // COMMON TASKS
   function automatic bit [255:0] random256();
@@ -563,6 +574,10 @@
     db_valid_cycles = 0;
     db_fires = 0;
     cmp_fires = 0;
+    record_quiet = 0;
+    records_after_reset = 0;
+    drop_mix = 0;
+    watchdog_ns = RUN_WATCHDOG_NS;
     wb_sets.delete();
     wb_owed.delete();
     wb_early.delete();
@@ -600,6 +615,7 @@
       if (low_edges == 1) begin
         reset_neighbours();
         model.reset_clk();
+        records_after_reset = 0;
         db_open = 0;
         cmp_open = 0;
         rd_open = 0;
@@ -751,9 +767,9 @@
       if (config_stream && cycle >= config_next) begin
         config_next = cycle + config_period;
         if (chance(50)) begin
-          send_config(CMD_READ_REG, $urandom_range(6, 0), 64'd0);
+          send_config(CMD_READ_REG, $urandom_range(drop_mix ? REG_STATUS : 6, 0), 64'd0);
         end else if (stream_qps.size() == 0 || grant(stream_qps[$urandom_range(stream_qps.size() - 1, 0)], 1) == 0) begin
-          send_config(CMD_READ_REG, $urandom_range(6, 0), 64'd0);
+          send_config(CMD_READ_REG, $urandom_range(drop_mix ? REG_STATUS : 6, 0), 64'd0);
         end
       end
 
@@ -764,6 +780,7 @@
         if (cmp_fires == 0)
           cmp_first_fire = cycle;
         cmp_fires++;
+        records_after_reset++;
         cmp_last_fire = cycle;
         if (meet_cq >= 0 && cmp_data[24:16] == meet_cq) begin
           meet_records.push_back(cmp_data);
@@ -822,6 +839,15 @@
       if (wqe_fire)
         receive_wqe();
 
+      // RECORDS LEFT
+      if (cmp_fire || hw_valid === 1'b1) begin
+        record_quiet = 0;
+      end else if (record_quiet < RETIRE_QUIET) begin
+        record_quiet++;
+        if (record_quiet == RETIRE_QUIET)
+          model.records_left(cycle);
+      end
+
       rr_ready_q <= chance(rr_ready_pct);
       hw_ready_q <= hw_alternate ? !hw_ready_q : chance(hw_ready_pct) || hw_grants > 0;
       wqe_ready_q <= chance(wqe_ready_pct);
@@ -1159,6 +1185,38 @@
     end
   endtask
 
+  // Every record since the clk reset has written its CQE or been counted
+  // in STATUS [47:32], which saturates.
+  function automatic int unsigned expected_drops();
+    int unsigned count = records_after_reset - model.cqes;
+    return count < 65535 ? count : 65535;
+  endfunction
+
+  task automatic wait_records_left();
+    int unsigned waited = 0;
+    wait_replies();
+    while (record_quiet < RETIRE_QUIET || cmp_queue.size() > 0 || cmp_valid) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 20000) begin
+        bench_fail("the record path never went idle");
+        break;
+      end
+    end
+    step(2);
+  endtask
+
+  task automatic check_drops(string where);
+    bit [63:0] status;
+    wait_records_left();
+    read_reg(REG_STATUS, status);
+    if (status[47:32] != expected_drops())
+      bench_fail($sformatf("%s: STATUS [47:32] %0d after %0d records and %0d CQEs", where, status[47:32],
+                           records_after_reset, model.cqes));
+    else
+      $display("%s: %0d records counted for disabled CQs, %0d CQEs", where, status[47:32], model.cqes);
+  endtask
+
   function automatic void stop_traffic();
     db_stream = 0;
     db_pattern = 0;
@@ -1381,6 +1439,12 @@
     wait_replies();
     foreach (cmp_cqs[k])
       send_arm(cmp_cqs[k], 1'b0);
+    if (drop_mix)
+      for (int k = 16; k < 24; k++) begin
+        if (k % 2)
+          cq_set(cq_pair(k), $urandom, k % 16, 1'b0);
+        cmp_cqs.push_back(cq_pair(k));
+      end
 
     // six QPs in each of eight sets keep evicting dirty contexts
     for (int s = 0; s < 8; s++)
@@ -1416,6 +1480,8 @@
       bench_fail($sformatf("only %0d replies under backpressure", model.replies_seen - replies_before));
     if (model.eqes < 200)
       bench_fail($sformatf("only %0d EQEs under backpressure", model.eqes));
+    if (drop_mix)
+      check_drops("backpressure");
   endtask
 
   // RUN: CONFIG
@@ -3722,7 +3788,7 @@
         firsts.push_back(row_cq(row, m));
         seconds.push_back(row_cq(partner, m));
         cq_set(row_cq(row, m), pi, eqn, 1'b1);
-        cq_set(row_cq(partner, m), pi + 16'($urandom_range(12, 4)), (eqn + $urandom_range(15, 1)) % 16, 1'b1);
+        cq_set(row_cq(partner, m), pi + 16'($urandom_range(12, 4)), (eqn + $urandom_range(15, 1)) % 16, !drop_mix);
         if (trace)
           $display("cq_rows: macro %0d bit %0d rows %0d and %0d, CQs %0d and %0d", m, k, row, partner,
                    row_cq(row, m), row_cq(partner, m));
@@ -3738,15 +3804,18 @@
     for (int round = 0; round < ROW_ROUNDS; round++) begin
       if (round % (ROW_ROUNDS / 2) == 0) begin
         foreach (row_cqs[i])
-          wait_cqes(row_cqs[i], round, 4000);
+          if (model.cqs[row_cqs[i]].enable)
+            wait_cqes(row_cqs[i], round, 4000);
         foreach (row_cqs[i])
-          send_arm(row_cqs[i], 1'b0);
+          if (model.cqs[row_cqs[i]].enable)
+            send_arm(row_cqs[i], 1'b0);
         wait_db_idle();
         step(20);
       end
       foreach (row_cqs[i]) begin
         send_completion(row_cqs[i], chance(30));
-        records++;
+        if (model.cqs[row_cqs[i]].enable)
+          records++;
       end
     end
 
@@ -3755,8 +3824,11 @@
              firsts.size(), upper, records, model.cqes, model.eqes, cycle - start);
     if (model.cqes != records)
       bench_fail($sformatf("%0d CQEs for %0d records over the row pairs", model.cqes, records));
-    if (model.eqes != 2 * row_cqs.size())
-      bench_fail($sformatf("%0d EQEs for two arms of each of %0d CQs", model.eqes, row_cqs.size()));
+    if (model.eqes != 2 * (drop_mix ? firsts.size() : row_cqs.size()))
+      bench_fail($sformatf("%0d EQEs for two arms of each of %0d CQs", model.eqes,
+                           drop_mix ? firsts.size() : row_cqs.size()));
+    if (drop_mix)
+      check_drops("cq_rows");
   endtask
 
   // ORDER-FREE WINDOW
@@ -3887,7 +3959,7 @@
           end
         end
       if (i < meet_records.size())
-        target.completion(meet_records[i]);
+        target.completion(meet_records[i], meet_record_at[i]);
     end
   endfunction
 
@@ -3961,13 +4033,20 @@
     int unsigned eqe_counts [16];
     int unsigned records;
     bit found = 0;
+    bit drops;
 
     // SETTLE
+    // A CQ disabled before the window or by a held CQ_SET writes no CQE for
+    // some of its records.
     forever begin
       sets = 0;
+      drops = !model.cqs[meet_cq].enable;
       foreach (meet_ops[k])
-        if (meet_ops[k][63:60] == 4'h8)
+        if (meet_ops[k][63:60] == 4'h8) begin
           sets++;
+          if (!meet_payloads[k][36])
+            drops = 1;
+        end
       cqes = 0;
       foreach (meet_addresses[i])
         if (meet_is_cqe(meet_addresses[i]))
@@ -3978,7 +4057,7 @@
       if (meet_op_at.size() > 0 && meet_op_at[$] > quiet_from)
         quiet_from = meet_op_at[$];
       if (cmp_queue.size() == 0 && !cmp_valid && db_queue.size() == 0 && !(db_valid && db_explicit) &&
-          !meet_second && cqes >= meet_records.size() && meet_reply_at.size() >= sets &&
+          !meet_second && (cqes >= meet_records.size() || drops) && meet_reply_at.size() >= sets &&
           cycle - quiet_from >= MEET_SETTLE)
         break;
       step(1);
@@ -4151,7 +4230,7 @@
       rotation.delete();
       for (int k = 0; k < BYPASS_CQS; k++) begin
         rotation.push_back(file_cq(20 + k, phase, phase));
-        cq_set(rotation[k], $urandom, phase + 1, 1'b1);
+        cq_set(rotation[k], $urandom, phase + 1, !(drop_mix && k == 2));
       end
       wait_replies();
       cmp_cqs = rotation;
@@ -4168,7 +4247,7 @@
         waited = 0;
         forever begin
           target = rotation[(cmp_fires - fires_base + shift + 4 * BYPASS_CQS - 4) % BYPASS_CQS];
-          if (cq_unarmed(target) && db_queue.size() == 0 && !(db_valid && db_explicit))
+          if (cq_unarmed(target) && model.cqs[target].enable && db_queue.size() == 0 && !(db_valid && db_explicit))
             break;
           step(1);
           waited++;
@@ -4199,6 +4278,8 @@
     $display("rf_bypass: %0d arms on CQs just evicted, %0d CQEs, %0d EQEs", arms, model.cqes, model.eqes);
     if (skipped > 0)
       bench_fail($sformatf("%0d arms never found their CQ free of an earlier arm", skipped));
+    if (drop_mix)
+      check_drops("rf_bypass");
   endtask
 
   function automatic bit cq_unarmed(int unsigned cqn);
@@ -4235,6 +4316,7 @@
     int unsigned set_last = 0;
     int unsigned seen;
     bit [15:0] pi;
+    bit enable;
 
     setup_cq_runs();
     for (int phase = 0; phase < 2; phase++) begin
@@ -4243,7 +4325,9 @@
         for (int order = 0; order < 2; order++)
           for (int gap = 0; gap < SET_GAPS; gap++) begin
             cqn = meet_pool[trials % meet_pool.size()];
-            set_armed(cqn, gap % 2);
+            if (model.cqs[cqn].enable)
+              set_armed(cqn, gap % 2);
+            enable = drop_mix ? !model.cqs[cqn].enable : 1'b1;
             meet_open(cqn);
             pi = model.cqs[cqn].pi + 16'(17 + $urandom_range(13, 0));
 
@@ -4263,13 +4347,13 @@
 
             // MEET
             if (order == 0) begin
-              cq_set(cqn, pi, model.cqs[cqn].eqn == 1 ? 2 : 1, 1'b1);
+              cq_set(cqn, pi, model.cqs[cqn].eqn == 1 ? 2 : 1, enable);
               step(gap);
               send_completion(cqn, chance(30));
             end else begin
               send_completion(cqn, chance(30));
               step(gap);
-              cq_set(cqn, pi, model.cqs[cqn].eqn == 1 ? 2 : 1, 1'b1);
+              cq_set(cqn, pi, model.cqs[cqn].eqn == 1 ? 2 : 1, enable);
             end
             meet_close();
             if (meet_positions.size() > 0 && meet_positions[0] < meet_held)
@@ -4277,12 +4361,17 @@
             trials++;
 
             // NEW STATE
-            seen = model.cqs[cqn].observed;
-            send_completion(cqn, chance(30));
-            wait_cqes(cqn, seen + 1, 200);
-            set_armed(cqn, 1'b1);
-            send_completion(cqn, 1'b0);
-            wait_cq_quiet(cqn);
+            if (enable) begin
+              seen = model.cqs[cqn].observed;
+              send_completion(cqn, chance(30));
+              wait_cqes(cqn, seen + 1, 200);
+              set_armed(cqn, 1'b1);
+              send_completion(cqn, 1'b0);
+              wait_cq_quiet(cqn);
+            end else begin
+              send_completion(cqn, chance(30));
+              check_drops("cq_set_meet");
+            end
           end
     end
     drain();
@@ -4291,6 +4380,8 @@
              set_first, set_last);
     if (set_first == 0 || set_last == 0)
       bench_fail("the CQ_SETs never met the records in both orders");
+    if (drop_mix)
+      check_drops("cq_set_meet");
   endtask
 
   // RUN: ARM_AFTER_MISS
@@ -4404,7 +4495,7 @@
 
       // CQ_SETS AMONG MISSES
       foreach (fresh[k]) begin
-        cq_set(fresh[k], $urandom, 1 + k % 2, 1'b1);
+        cq_set(fresh[k], $urandom, 1 + k % 2, !(drop_mix && k % 3 == 0));
         step(6);
       end
       wait_replies();
@@ -4415,14 +4506,15 @@
         send_completion(late[k], chance(30));
         wait_cqes(late[k], seen + 1, 200);
         step(k % 4);
-        cq_set(late[k], $urandom, 2 - k % 2, 1'b1);
+        cq_set(late[k], $urandom, 2 - k % 2, !(drop_mix && k % 2 == 1));
       end
       wait_replies();
 
       // LATER RECORDS
       changed = {fresh, late};
       foreach (changed[k])
-        set_armed_quiet(changed[k]);
+        if (model.cqs[changed[k]].enable)
+          set_armed_quiet(changed[k]);
       wait_db_idle();
       step(6);
       for (int round = 0; round < 2; round++)
@@ -4436,6 +4528,8 @@
     end
     drain();
     $display("set_fill: %0d CQEs and %0d EQEs, every one checked", model.cqes, model.eqes);
+    if (drop_mix)
+      check_drops("set_fill");
   endtask
 
   // Arms a CQ that no record is on its way to, with no wait.
@@ -4579,6 +4673,368 @@
                              fetch_count(qpns[i]) - baseline[qpns[i]], window));
   endtask
 
+  // RUN: DROP_COUNT
+  // Records for disabled CQs, some set so by CQ_SET and some never enabled
+  // since reset, come among records for enabled CQs at the full rate while
+  // STATUS is read every 23 cycles. The model bounds each read, and the
+  // count must never go back. A write to STATUS changes nothing.
+  localparam int LAG_OFFSETS = 14;
+  localparam int MEET_GAPS = 6;
+
+  task automatic run_drop_count();
+    int unsigned enabled [$];
+    int unsigned disabled [$];
+    int unsigned first_read;
+    int unsigned cqn;
+    int unsigned counted = 0;
+    int unsigned written = 0;
+    int unsigned prior;
+    int distance;
+    bit seen;
+    int first_seen [3];
+    int last_unseen [3];
+    int threshold;
+
+    setup_registers();
+    for (int e = 0; e < 4; e++)
+      eq_set(e, 16'd0, $urandom, 1'b1);
+    for (int k = 0; k < 8; k++) begin
+      enabled.push_back(cq_pair(k));
+      cq_set(cq_pair(k), $urandom, k % 4, 1'b1);
+      disabled.push_back(cq_pair(k + 8));
+      if (k % 2)
+        cq_set(cq_pair(k + 8), $urandom, k % 4, 1'b0);
+    end
+    wait_replies();
+    scratch = new(memory);
+
+    // MIXED STREAM
+    first_read = reply_data.size();
+    cmp_cqs = {enabled, disabled};
+    cmp_period = 2;
+    cmp_stream = 1;
+    for (int i = 0; i < 100; i++) begin
+      send_config(CMD_READ_REG, REG_STATUS, 64'd0);
+      step(23);
+    end
+    cmp_stream = 0;
+    check_drops("drop_count stream");
+    for (int i = first_read + 1; i < reply_data.size(); i++)
+      if (reply_data[i][111:96] < reply_data[i - 1][111:96])
+        bench_fail($sformatf("STATUS [47:32] went back from %0d to %0d", reply_data[i - 1][111:96],
+                             reply_data[i][111:96]));
+    if (reply_data[first_read + 50][111:96] == 0)
+      bench_fail("STATUS [47:32] stayed 0 while records for disabled CQs came");
+    send_config(CMD_WRITE_REG, REG_STATUS, random64());
+    check_drops("drop_count write to STATUS");
+
+    // TIMING
+    // A record for a disabled CQ and a STATUS read leave offset cycles
+    // apart with the record path idle. Whether the read sees the record
+    // must follow from the distance between the record's cmp_ transfer and
+    // the read's last db_ beat alone, the same for a cached CQ, an uncached
+    // one and one just disabled by CQ_SET.
+    foreach (first_seen[kind]) begin
+      first_seen[kind] = 1000;
+      last_unseen[kind] = -1000;
+      for (int offset = -4; offset < LAG_OFFSETS - 4; offset++) begin
+        cqn = disabled[kind];
+        if (kind == 0) begin
+          send_completion(cqn, 1'b0);
+        end else if (kind == 1) begin
+          for (int i = 0; i < 4; i++)
+            send_completion(enabled[i], 1'b0);
+        end else begin
+          cqn = enabled[4];
+          cq_set(cqn, model.cqs[cqn].pi, model.cqs[cqn].eqn, 1'b0);
+        end
+        wait_records_left();
+        lag_trial(cqn, offset, distance, seen);
+        if (seen && distance < first_seen[kind])
+          first_seen[kind] = distance;
+        if (!seen && distance > last_unseen[kind])
+          last_unseen[kind] = distance;
+        if (kind == 2) begin
+          cq_set(cqn, model.cqs[cqn].pi, model.cqs[cqn].eqn, 1'b1);
+          wait_replies();
+        end
+      end
+    end
+    threshold = first_seen[0];
+    foreach (first_seen[kind]) begin
+      if (first_seen[kind] == 1000 || last_unseen[kind] == -1000)
+        bench_fail($sformatf("timing case %0d: the reads saw the record at every offset or at none", kind));
+      if (first_seen[kind] > threshold)
+        threshold = first_seen[kind];
+    end
+    foreach (last_unseen[kind])
+      if (last_unseen[kind] >= threshold || first_seen[kind] != threshold)
+        bench_fail($sformatf("timing case %0d: missed at %0d cycles, seen from %0d, case 0 seen from %0d", kind,
+                             last_unseen[kind], first_seen[kind], first_seen[0]));
+    $display("drop_count: a STATUS read whose last beat is taken %0d or more cycles after the record sees it",
+             threshold);
+
+    // CQ_SET ORDER
+    // Records taken after a CQ_SET's reply follow the new state.
+    cq_set(enabled[5], $urandom, 1, 1'b0);
+    cq_set(disabled[5], $urandom, 1, 1'b1);
+    wait_replies();
+    for (int i = 0; i < 3; i++) begin
+      send_completion(enabled[5], chance(30));
+      send_completion(disabled[5], chance(30));
+    end
+    wait_cqes(disabled[5], 3, 200);
+    check_drops("drop_count after CQ_SETs");
+
+    // HELD IN STAGE B
+    // With hw_ready low the CQEs of n records for enabled CQs fill the way
+    // to hw_, so for some n the record for a disabled CQ behind them waits
+    // in stage B until hw_ready returns. It must be counted once.
+    for (int n = 2; n < 8; n++) begin
+      hw_ready_pct = 0;
+      for (int i = 0; i < n; i++)
+        send_completion(enabled[i % 4], chance(30));
+      send_completion(disabled[n % 5], chance(30));
+      step(40);
+      hw_ready_pct = 100;
+      check_drops("drop_count record held in stage B");
+    end
+
+    // CQ_SET MEETS A RECORD
+    // A record and a CQ_SET that flips its CQ's enable, in both orders and
+    // 0 to 5 cycles apart. The window takes the order that explains the
+    // CQEs, and the record must be counted exactly when it wrote none.
+    for (int order = 0; order < 2; order++)
+      for (int gap = 0; gap < MEET_GAPS; gap++) begin
+        cqn = enabled[6 + gap % 2];
+        prior = model.cqs[cqn].observed;
+        meet_open(cqn);
+        if (order == 0) begin
+          cq_set(cqn, $urandom, 2, !model.cqs[cqn].enable);
+          step(gap);
+          send_completion(cqn, chance(30));
+        end else begin
+          send_completion(cqn, chance(30));
+          step(gap);
+          cq_set(cqn, $urandom, 2, !model.cqs[cqn].enable);
+        end
+        meet_close();
+        if (model.cqs[cqn].observed > prior)
+          written++;
+        else
+          counted++;
+        check_drops("drop_count CQ_SET meeting a record");
+      end
+    $display("drop_count: %0d records met a CQ_SET, %0d wrote a CQE and %0d were counted", counted + written,
+             written, counted);
+    if (counted == 0 || written == 0)
+      bench_fail("the records that met a CQ_SET were never both counted and written");
+    drain();
+  endtask
+
+  // The record and the read go out offset cycles apart, and distance is
+  // the read's last db_ transfer less the record's cmp_ transfer.
+  task automatic lag_trial(int unsigned cqn, int offset, output int distance, output bit seen);
+    int unsigned position;
+    int unsigned prior = expected_drops();
+    bit [15:0] count;
+    position = reply_data.size();
+    if (offset < 0) begin
+      send_config(CMD_READ_REG, REG_STATUS, 64'd0);
+      step(-offset);
+      send_completion(cqn, 1'b0);
+    end else begin
+      send_completion(cqn, 1'b0);
+      step(offset);
+      send_config(CMD_READ_REG, REG_STATUS, 64'd0);
+    end
+    while (cmp_queue.size() > 0 || cmp_valid)
+      step(1);
+    wait_replies();
+    distance = int'(model.last_reply.taken) - int'(cmp_last_fire);
+    count = reply_data[position][111:96];
+    seen = count == prior + 1;
+    if (count != prior && !seen)
+      bench_fail($sformatf("STATUS [47:32] %0d, expected %0d or %0d", count, prior, prior + 1));
+    if (trace)
+      $display("%0d lag trial: read %0d cycles behind the record, count %0d", cycle, distance, count);
+  endtask
+
+  // RUN: DROP_SATURATION
+  // Records for disabled CQs at the full cmp_ rate, one in 16 for an
+  // enabled CQ, with framing errors on db_ meanwhile, until both STATUS
+  // counts are one short of 65,535, then at it, then 40 past it. Each stop
+  // is read once the record path is idle, and STATUS is read now and then
+  // on the way.
+  localparam int COUNT_TOP = 65535;
+  localparam real SATURATION_WATCHDOG_NS = 500000.0;
+
+  task automatic run_drop_saturation();
+    int unsigned disabled [$];
+    int unsigned targets [3] = '{COUNT_TOP - 1, COUNT_TOP, COUNT_TOP + 40};
+    int unsigned records = 0;
+    int unsigned drops = 0;
+    int unsigned errors = 0;
+    longint unsigned start;
+    longint unsigned next_read;
+    bit [63:0] status;
+
+    watchdog_ns = SATURATION_WATCHDOG_NS;
+    setup_registers();
+    cq_set(cq_pair(0), $urandom, 0, 1'b1);
+    for (int k = 1; k < 5; k++)
+      disabled.push_back(cq_pair(k));
+    wait_replies();
+
+    start = cycle;
+    next_read = cycle + 5000;
+    foreach (targets[t]) begin
+      while (drops < targets[t] || errors < targets[t]) begin
+        if (cmp_queue.size() < 2 && drops < targets[t]) begin
+          if (records % 16 == 15) begin
+            send_completion(cq_pair(0), chance(30));
+          end else begin
+            send_completion(disabled[records % 4], chance(30));
+            drops++;
+          end
+          records++;
+        end
+        if (db_queue.size() < 4 && errors < targets[t]) begin
+          if (cycle >= next_read) begin
+            send_config(CMD_READ_REG, REG_STATUS, 64'd0);
+            next_read = cycle + 5000;
+          end
+          send_beat({4'h0, 60'(random64())}, 1'b1);
+          errors++;
+        end
+        step(1);
+      end
+      wait_records_left();
+      read_reg(REG_STATUS, status);
+      if (status[47:32] != (drops < COUNT_TOP ? drops : COUNT_TOP) || status[47:32] != expected_drops())
+        bench_fail($sformatf("STATUS [47:32] %0d after %0d records for disabled CQs", status[47:32], drops));
+      if (status[31:16] != (errors < COUNT_TOP ? errors : COUNT_TOP))
+        bench_fail($sformatf("STATUS [31:16] %0d after %0d framing errors", status[31:16], errors));
+      $display("drop_saturation: %0d records for disabled CQs and %0d framing errors read as %0d and %0d",
+               drops, errors, status[47:32], status[31:16]);
+    end
+    $display("drop_saturation: %0d records in %0d cycles", records, cycle - start);
+    drain();
+  endtask
+
+  // RUN: DROP_RESET
+  // A tmr_clk reset alone keeps the count, first with the record path idle
+  // and STATUS read from the cycle after tmr_rst_n rises, then with records
+  // flowing through it. A clk reset alone clears it: the first STATUS read,
+  // taken when db_ opens, reads 0, and counting starts again from there.
+  task automatic run_drop_reset();
+    int unsigned enabled [$];
+    int unsigned disabled [$];
+    int unsigned position;
+    int unsigned prior;
+    bit [63:0] status;
+
+    setup_registers();
+    eq_set(0, 16'd0, $urandom, 1'b1);
+    for (int k = 0; k < 4; k++) begin
+      enabled.push_back(cq_pair(k));
+      cq_set(cq_pair(k), $urandom, 0, 1'b1);
+      disabled.push_back(cq_pair(k + 4));
+    end
+    wait_replies();
+    cmp_cqs = {enabled, disabled};
+    cmp_period = 2;
+    foreach (disabled[k])
+      repeat (k + 1)
+        send_completion(disabled[k], chance(30));
+    check_drops("drop_reset start");
+
+    // TIMER RESET, NO RECORDS
+    prior = expected_drops();
+    #0.2;
+    tmr_rst_n = 1'b0;
+    step(40);
+    read_reg(REG_STATUS, status);
+    if (status[47:32] != prior)
+      bench_fail($sformatf("STATUS [47:32] %0d while tmr_rst_n is low, %0d before", status[47:32], prior));
+    @(posedge tmr_clk);
+    #0.2;
+    tmr_rst_n = 1'b1;
+    @(posedge clk);
+    position = reply_data.size();
+    repeat (12)
+      send_config(CMD_READ_REG, REG_STATUS, 64'd0);
+    wait_replies();
+    for (int i = position; i < reply_data.size(); i++)
+      if (reply_data[i][111:96] != prior)
+        bench_fail($sformatf("STATUS [47:32] %0d in read %0d after tmr_rst_n rose, %0d before", reply_data[i][111:96],
+                             i - position, prior));
+
+    // TIMER RESET, RECORDS FLOWING
+    cmp_stream = 1;
+    step(100);
+    #0.2;
+    tmr_rst_n = 1'b0;
+    for (int i = 0; i < 8; i++) begin
+      send_config(CMD_READ_REG, REG_STATUS, 64'd0);
+      step(25);
+    end
+    @(posedge tmr_clk);
+    #0.2;
+    tmr_rst_n = 1'b1;
+    @(posedge clk);
+    for (int i = 0; i < 8; i++) begin
+      send_config(CMD_READ_REG, REG_STATUS, 64'd0);
+      step(25);
+    end
+    cmp_stream = 0;
+    check_drops("drop_reset records through a timer reset");
+    wait_timer_ready();
+
+    // CLK RESET
+    // The reset comes in the cycle after a record for a disabled CQ is
+    // taken, so that it is still on its way to the count.
+    cmp_stream = 1;
+    step(101);
+    cmp_stream = 0;
+    while (cmp_queue.size() > 0 || cmp_valid)
+      step(1);
+    send_completion(disabled[0], 1'b0);
+    while (cmp_queue.size() > 0 || cmp_valid)
+      step(1);
+    post_reset_db.data = config_header(CMD_READ_REG, REG_STATUS);
+    post_reset_db.last = 1'b0;
+    post_reset_db_set = 1;
+    #0.2;
+    rst_n = 1'b0;
+    step(12);
+    #0.3;
+    rst_n = 1'b1;
+    position = reply_data.size();
+    send_beat(64'd0, 1'b1);
+    wait_open();
+    if (first_db_cycle != db_open_cycle)
+      bench_fail("the STATUS read after reset was not taken when db_ opened");
+    wait_replies();
+    if (reply_data.size() <= position)
+      bench_fail("no reply to the STATUS read after reset");
+    else if (reply_data[position][111:96] != 0)
+      bench_fail($sformatf("STATUS [47:32] %0d in the first read after the clk reset", reply_data[position][111:96]));
+
+    // every CQ is disabled again
+    send_config(CMD_WRITE_REG, REG_CQ_BASE, CQ_BASE);
+    send_config(CMD_WRITE_REG, REG_CQ_LOG, 64'd4);
+    cq_set(enabled[0], $urandom, 0, 1'b1);
+    wait_replies();
+    check_drops("drop_reset after the clk reset");
+    cmp_cqs = {enabled, disabled};
+    cmp_stream = 1;
+    step(300);
+    cmp_stream = 0;
+    check_drops("drop_reset records after the clk reset");
+    drain();
+  endtask
+
   // TEST SELECTION
   // +test takes one run or several separated by commas, which then follow
   // one another in one simulation, each from a reset of both domains with a
@@ -4587,39 +5043,46 @@
 
   task automatic run_test(string name);
     case (name)
-      "workload":       run_workload();
-      "latency":        run_latency();
-      "misses":         run_misses();
-      "backpressure":   run_backpressure();
-      "config":         run_config();
-      "rst_clk":        run_rst_clk();
-      "rst_tmr":        run_rst_tmr();
-      "ready_race":     run_ready_race();
-      "collide":        run_collide();
-      "moderation":     run_moderation();
-      "fetch_race":     run_fetch_race();
-      "wb_overtake":    run_wb_overtake();
-      "evict_hit":      run_evict_hit();
-      "rewind_credit":  run_rewind_credit();
-      "event_storm":    run_event_storm();
-      "hw_slow":        run_hw_slow();
-      "arm_macro":      run_arm_macro();
-      "paired_cq":      run_paired_cq();
-      "one_macro":      run_one_macro();
-      "cq_rows":        run_cq_rows();
-      "rf_bypass":      run_rf_bypass();
-      "cq_set_meet":    run_cq_set_meet();
-      "arm_after_miss": run_arm_after_miss();
-      "miss_in_flight": run_miss_in_flight();
-      "set_fill":       run_set_fill();
-      "idle_credit":    run_idle_credit();
-      default:          bench_fail($sformatf("no run is called %s", name));
+      "workload":           run_workload();
+      "latency":            run_latency();
+      "misses":             run_misses();
+      "backpressure":       run_backpressure();
+      "config":             run_config();
+      "rst_clk":            run_rst_clk();
+      "rst_tmr":            run_rst_tmr();
+      "ready_race":         run_ready_race();
+      "collide":            run_collide();
+      "moderation":         run_moderation();
+      "fetch_race":         run_fetch_race();
+      "wb_overtake":        run_wb_overtake();
+      "evict_hit":          run_evict_hit();
+      "rewind_credit":      run_rewind_credit();
+      "event_storm":        run_event_storm();
+      "hw_slow":            run_hw_slow();
+      "arm_macro":          run_arm_macro();
+      "paired_cq":          run_paired_cq();
+      "one_macro":          run_one_macro();
+      "cq_rows":            run_cq_rows();
+      "rf_bypass":          run_rf_bypass();
+      "cq_set_meet":        run_cq_set_meet();
+      "arm_after_miss":     run_arm_after_miss();
+      "miss_in_flight":     run_miss_in_flight();
+      "set_fill":           run_set_fill();
+      "idle_credit":        run_idle_credit();
+      "drop_count":         run_drop_count();
+      "drop_saturation":    run_drop_saturation();
+      "drop_reset":         run_drop_reset();
+      "backpressure_drops": begin drop_mix = 1; run_backpressure(); end
+      "cq_rows_drops":      begin drop_mix = 1; run_cq_rows(); end
+      "rf_bypass_drops":    begin drop_mix = 1; run_rf_bypass(); end
+      "cq_set_meet_drops":  begin drop_mix = 1; run_cq_set_meet(); end
+      "set_fill_drops":     begin drop_mix = 1; run_set_fill(); end
+      default:              bench_fail($sformatf("no run is called %s", name));
     endcase
   endtask
 
   initial begin
     int unsigned seed;
-    real watchdog_ns;
     string list;
     string names [$];
     int unsigned from;
@@ -4638,7 +5101,6 @@
       end
 
     // WATCHDOG
-    watchdog_ns = 120000.0;
     fork
       forever begin
         #1000;
