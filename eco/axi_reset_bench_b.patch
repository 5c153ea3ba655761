--- a/tb/spantik_cpr_tb.sv
+++ b/tb/spantik_cpr_tb.sv
@@ -2687,6 +2687,7 @@
         "phases": test_phases();
         "dropped": test_dropped();
         "identifier": test_identifier();
+        "axi_reset_valids": test_axi_reset_valids();
         default: fail({"unknown test ", tests[i]});
       endcase
     end
