--- a/tb/spantik_cpr_tb.sv
+++ b/tb/spantik_cpr_tb.sv
@@ -2387,6 +2387,7 @@
       "quiet_reset": test_quiet_reset();
       "registers": test_registers();
       "phases": test_phases();
+      "axi_reset_valids": test_axi_reset_valids();
       default: fail({"unknown test ", test_name});
     endcase
     cycles(8);
