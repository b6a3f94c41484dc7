--- a/tb/xprop/wgacc_xprop_tb.sv
+++ b/tb/xprop/wgacc_xprop_tb.sv
@@ -362,7 +362,8 @@
       end
     end
     read_register(CORE_STATUS, status);
-    expect_register(STATUS, 32'd0);
+    // the drained tile has set tile_drained, bit 4 (ECO 1)
+    expect_register(STATUS, 32'h10);
 
     report_unknowns();
     $display("%0d egress words, %0d clk cycles after the core reset", words.size(), clk_cycles);
