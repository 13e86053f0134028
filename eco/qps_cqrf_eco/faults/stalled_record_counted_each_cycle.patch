deliberate test bug in the disabled-CQ record count of qps_cqrf_eco: the
drop flop beside stage B takes "stage B holds a completion record for a
disabled CQ" (b_valid) instead of its retirement (b_move), so a record for a
disabled CQ that waits in stage B while the CQE register is full is counted
in every cycle that it waits, and once more as it leaves. The bench must
fail with it: after such a stall a STATUS read returns a count above the
reference model's, which counts each record once.

--- a/rtl/cqrf/qps_cmp_engine.v
+++ b/rtl/cqrf/qps_cmp_engine.v
@@ -617,7 +617,7 @@
     if (rst) begin
       disabled_drop <= 1'b0;
     end else begin
-      disabled_drop <= b_move & (b_kind == OP_CMP) & ~cq_enabled;
+      disabled_drop <= b_valid & (b_kind == OP_CMP) & ~cq_enabled;
     end
   end
 
