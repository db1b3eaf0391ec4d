diff -ru a/model/tpe_model.py b/model/tpe_model.py
--- a/model/tpe_model.py
+++ b/model/tpe_model.py
@@ -828,7 +828,8 @@
                 valid, x, v = False, 0, 0
             valid_count += valid
             frame.estimates.append((mover, x, v, valid))
-            frame.output.append((0, fault, estimate_beat(mover, x, v, valid)))
+            # ECO: the port's valid bit is cleared in a frame with a sensor fault; the status count is not
+            frame.output.append((0, fault, estimate_beat(mover, x, v, valid and not fault)))
         frame.status = (frame.number | min(frame.faults, 255) << 8 | min(frame.full_drops, 255) << 16
                         | min(frame.weak, 255) << 24 | frame.coasts << 32 | int(frame.short) << 36
                         | int(frame.long) << 37 | int(frame.timeout) << 38 | int(frame.overrun) << 39
diff -ru a/rtl/tpe_stream_out.sv b/rtl/tpe_stream_out.sv
--- a/rtl/tpe_stream_out.sv
+++ b/rtl/tpe_stream_out.sv
@@ -169,7 +169,9 @@
     end
   end
 
-  assign m_axis_tdata = {data_q, valid_flag_q};
+  // ECO: an estimate of a frame with a sensor fault is never marked valid. Status beats keep bit 0,
+  // which is a status field there.
+  assign m_axis_tdata = {data_q, valid_flag_q && !(fault_flag_q && !status_q)};
   assign m_axis_tuser = {status_q, fault_flag_q};
   assign m_axis_tvalid = tvalid_q;
   assign m_axis_tlast = status_q;
diff -ru a/tb/tpe_tb.sv b/tb/tpe_tb.sv
--- a/tb/tpe_tb.sv
+++ b/tb/tpe_tb.sv
@@ -115,7 +115,8 @@
     for (int i = 0; i < READY_DEPTH; i++) ready_records[i] = '0;
     for (int i = 0; i < META_DEPTH; i++) meta_records[i] = '0;
 
-    folder = {"tests/cases/", test_name, "/"};
+    // ECO: the cases come from the model with the ECO, which make writes beside the patched copy
+    folder = {"build/flow/eco-source/tests/cases/", test_name, "/"};
     $readmemh({folder, "beats.hex"}, beat_records);
     $readmemh({folder, "expect.hex"}, expect_records);
     $readmemh({folder, "strobes.hex"}, strobe_records);
