--- a/rtl/top/ivfs_top.sv
+++ b/rtl/top/ivfs_top.sv
@@ -190,6 +190,16 @@
   /* verilator lint_on UNUSEDSIGNAL */
   logic [7:0]   group_scan_out [4];
 
+  // Ungated handshake outputs
+  logic         probe_ready_core;
+  logic         fill_ready_core;
+  logic         rdreq_valid_core;
+  logic         rdresp_ready_core;
+  logic         result_valid_core;
+  logic         reg_ack_core;
+  logic         dma_west_ready_core;
+  logic         dma_east_valid_core;
+
   // Pass the partitions' chains to the ports; the top's own chains are stitched by the flow
   assign scan_out[7:0] = group_scan_out[0];
   assign scan_out[15:8] = group_scan_out[1];
@@ -248,7 +258,7 @@
     .scan_en          (scan_en),
     .port_live        (south_live),
     .probe_valid      (probe_valid),
-    .probe_ready      (probe_ready),
+    .probe_ready      (probe_ready_core),
     .probe_data       (probe_data),
     .macro_reading    (macro_reading),
     .init_done        (probes_allowed),
@@ -363,7 +373,7 @@
     .request_valid         (request_valid),
     .request_tag           (request_tag),
     .beat_consumed         (beat_consumed),
-    .rdreq_valid           (rdreq_valid),
+    .rdreq_valid           (rdreq_valid_core),
     .rdreq_ready           (rdreq_ready),
     .rdreq_addr            (rdreq_addr),
     .rdreq_tag             (rdreq_tag)
@@ -378,7 +388,7 @@
     .scan_en               (scan_en),
     .port_live             (north_live),
     .rdresp_valid          (rdresp_valid),
-    .rdresp_ready          (rdresp_ready),
+    .rdresp_ready          (rdresp_ready_core),
     .rdresp_tag            (rdresp_tag),
     .rdresp_data           (rdresp_data),
     .request_valid         (request_valid),
@@ -411,7 +421,7 @@
     .scan_en       (scan_en),
     .port_live     (south_live),
     .fill_valid    (fill_valid),
-    .fill_ready    (fill_ready),
+    .fill_ready    (fill_ready_core),
     .fill_first    (fill_first),
     .fill_last     (fill_last),
     .fill_data     (fill_data),
@@ -432,7 +442,7 @@
     if (!engine_reset_n)
       last_word <= 1'b0;
     else
-      last_word <= result_valid & result_ready & result_data[ivfs_pkg::RESULT_LAST_BATCH_BIT];
+      last_word <= result_valid_core & result_ready & result_data[ivfs_pkg::RESULT_LAST_BATCH_BIT];
   end
 
   ivfs_batch_control u_batch_control (
@@ -455,7 +465,7 @@
     .reg_clk         (reg_clk),
     .reset_n         (register_reset_n),
     .reg_req         (reg_req),
-    .reg_ack         (reg_ack),
+    .reg_ack         (reg_ack_core),
     .reg_write       (reg_write),
     .reg_addr        (reg_addr),
     .reg_wdata       (reg_wdata),
@@ -682,7 +692,7 @@
   // may move a word while result_valid is held low by the reset, but the whole
   // engine is reset two cycles later, so no word that the port shows is lost.
   assign result_slice_valid = drain_valid[4];
-  assign result_valid = result_slice_valid & south_live;
+  assign result_valid_core = result_slice_valid & south_live;
   assign drain_ready[4] = result_ready;
   assign result_data = drain_data[4];
 
@@ -699,7 +709,7 @@
     .scan_en       (scan_dma_en),
     .in_valid      (dma_west_valid),
     .in_data       (dma_west_data),
-    .in_ready      (dma_west_ready),
+    .in_ready      (dma_west_ready_core),
     .room          (dma_west_room),
     .capture_valid (dma_capture_valid),
     .capture_data  (dma_capture_data),
@@ -708,7 +718,7 @@
     .out_data      (dma_middle_data)
   );
 
-  assign dma_west_ready = dma_west_room & west_live;
+  assign dma_west_ready_core = dma_west_room & west_live;
 
   ivfs_slice #(
     .WIDTH    (512),
@@ -726,6 +736,19 @@
     .out_data  (dma_east_data)
   );
 
-  assign dma_east_valid = dma_slice_valid & east_live;
+  assign dma_east_valid_core = dma_slice_valid & east_live;
+
+  // Shift gates
+  // Every valid and ready output, and reg_ack, is held low while the enable
+  // of its chains is high. Only the ports are gated, so the units see their
+  // handshakes as before.
+  assign probe_ready = probe_ready_core & ~scan_en;
+  assign fill_ready = fill_ready_core & ~scan_en;
+  assign rdreq_valid = rdreq_valid_core & ~scan_en;
+  assign rdresp_ready = rdresp_ready_core & ~scan_en;
+  assign result_valid = result_valid_core & ~scan_en;
+  assign reg_ack = reg_ack_core & ~scan_en;
+  assign dma_west_ready = dma_west_ready_core & ~scan_dma_en;
+  assign dma_east_valid = dma_east_valid_core & ~scan_dma_en;
 
 endmodule
