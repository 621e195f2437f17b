SRAM clock-gating ECO of the derivative (Design Plan, section 12): each
fakeram_256x64 wrapper gains one clock gate behind the clock-gate wrapper,
enabled by the macro's ce_in, with its test enable held low. make applies
this patch to a copy of rtl/ in build/pst_top_split_eco (flow/eco.mk).

--- a/rtl/pst_sram_256x64.sv
+++ b/rtl/pst_sram_256x64.sv
@@ -11,8 +11,22 @@
   output logic [63:0]  read_data
 );
 
+  // The macro's clock is gated by its own enable (SRAM clock-gating ECO):
+  // the view holds rd_out while ce_in is low and writes nothing, so a gated
+  // edge and an edge with ce_in low are the same at the ports. The test
+  // enable is held low, so that in shift mode the macro is clocked only when
+  // the logic enables it, as before.
+  logic macro_clk;
+
+  pst_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (1'b0),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
