deliberate test bug in the disabled-CQ record count of qps_cqrf_eco: the
increment enable no longer leaves out a saturated count, so the four
carry-lookahead groups all carry at 65,535 and the next drop takes the count
to 0 instead of leaving it at 65,535. The bench must fail with it: once more
than 65,535 records for disabled CQs have been dropped since the clk reset,
a STATUS read returns a small count in [47:32] where the reference model
holds 65,535.

--- a/rtl/qps_cfg_decode.v
+++ b/rtl/qps_cfg_decode.v
@@ -292,7 +292,7 @@
   assign count_propagate[2] = &disabled_count[11:8];
   assign count_propagate[3] = &disabled_count[15:12];
   assign count_saturated = &count_propagate;
-  assign count_enable = disabled_drop_seen & ~count_saturated;
+  assign count_enable = disabled_drop_seen;
   assign count_carry[0] = count_enable;
   assign count_carry[1] = count_enable & count_propagate[0];
   assign count_carry[2] = count_enable & (&count_propagate[1:0]);
