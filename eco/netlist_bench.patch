--- a/tests/scan/netlist_ports.svh
+++ b/tests/scan/netlist_ports.svh
@@ -53,6 +53,7 @@
   logic                     uci_ndi;
   logic [3:0]               uci_start_sym;
   logic [3:0]               uci_end_sym;
+  logic                     uci_cot_share;
   logic                     scan_en;
   logic [SCAN_CHAINS-1:0]   scan_in;
   logic [SCAN_CHAINS-1:0]   scan_out;
--- a/tests/scan/reset_x_tb.sv
+++ b/tests/scan/reset_x_tb.sv
@@ -29,16 +29,16 @@
   end
 
   // CONTROL OUTPUTS
-  localparam int CONTROLS = 15;
+  localparam int CONTROLS = 16;
   logic [0:CONTROLS-1][1:0] control;
   string control_name [CONTROLS] = '{
     "re_ready", "harq_rd_valid", "harq_rd_new", "harq_rsp_ready", "harq_wr_valid",
-    "dec_valid", "dec_last", "uci_valid", "s_axi_awready", "s_axi_wready",
+    "dec_valid", "dec_last", "uci_valid", "uci_cot_share", "s_axi_awready", "s_axi_wready",
     "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rresp"};
 
   assign control = {
     {1'b0, re_ready}, {1'b0, harq_rd_valid}, {1'b0, harq_rd_new}, {1'b0, harq_rsp_ready},
-    {1'b0, harq_wr_valid}, {1'b0, dec_valid}, {1'b0, dec_last}, {1'b0, uci_valid},
+    {1'b0, harq_wr_valid}, {1'b0, dec_valid}, {1'b0, dec_last}, {1'b0, uci_valid}, {1'b0, uci_cot_share},
     {1'b0, s_axi_awready}, {1'b0, s_axi_wready}, {1'b0, s_axi_bvalid}, s_axi_bresp,
     {1'b0, s_axi_arready}, {1'b0, s_axi_rvalid}, s_axi_rresp};
 
