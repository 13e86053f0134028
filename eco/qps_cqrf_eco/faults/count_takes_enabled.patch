deliberate test bug in the disabled-CQ record count of qps_cqrf_eco: the drop
flop beside stage B takes every completion record that retires, not only
those whose CQ is not enabled, so each CQE written also adds one to STATUS
[47:32]. The bench must fail with it: a STATUS read after completions to an
enabled CQ returns a count above the reference model's, which counts only
the records consumed without a write.

--- a/rtl/cqrf/qps_cmp_engine.v
+++ b/rtl/cqrf/qps_cmp_engine.v
@@ -617,7 +617,7 @@
     if (rst) begin
       disabled_drop <= 1'b0;
     end else begin
-      disabled_drop <= b_move & (b_kind == OP_CMP) & ~cq_enabled;
+      disabled_drop <= b_move & (b_kind == OP_CMP);
     end
   end
 
