--- a/tb/ivfs_tb.sv
+++ b/tb/ivfs_tb.sv
@@ -70,6 +70,7 @@
   logic         scan_en = 1'b0;
   logic [36:0]  scan_in = '0;
   wire [36:0]   scan_out;
+  logic         scan_dma_en = 1'b0;
 
   // Ready inputs are flipped and restored inside the cycle, where a valid
   // output that followed its ready would show a change.
@@ -118,7 +119,7 @@
     .scan_en        (scan_en),
     .scan_in        (scan_in),
     .scan_out       (scan_out),
-    .scan_dma_en    (1'b0),
+    .scan_dma_en    (scan_dma_en),
     .scan_dma_in    (4'd0),
     .scan_dma_out   ()
   );
@@ -670,7 +671,9 @@
         bench_fail("reg_ack high during reg_rst_n");
       end
     end
-    if (register_reset_acted && reg_rst_n) begin
+    // reg_rdata follows scanned flops during a shift, so the port is judged
+    // only while scan_en is low
+    if (register_reset_acted && reg_rst_n && !scan_en) begin
       if (sampled_ack && !previous_ack && !previous_req) begin
         bench_fail("reg_ack rose without reg_req");
       end
@@ -1940,9 +1943,131 @@
     end
   endtask
 
+  // scan shift
+  localparam int SHIFT_CYCLES = 200;
+  int          shift_dma_words = 0;
+
+  // check the handshake outputs at every edge of a shift
+  always @(posedge clk) begin
+    if (scan_en && {probe_ready, fill_ready, rdreq_valid, rdresp_ready, result_valid, reg_ack} !== 6'b0) begin
+      bench_fail($sformatf("handshake output high during scan_en (probe_ready %b fill_ready %b rdreq_valid %b rdresp_ready %b result_valid %b reg_ack %b)",
+                           probe_ready, fill_ready, rdreq_valid, rdresp_ready, result_valid, reg_ack));
+    end
+    if (scan_dma_en && {dma_west_ready, dma_east_valid} !== 2'b0) begin
+      bench_fail($sformatf("handshake output high during scan_dma_en (dma_west_ready %b dma_east_valid %b)",
+                           dma_west_ready, dma_east_valid));
+    end
+    if (scan_en && !scan_dma_en && dma_east_valid && dma_east_ready) begin
+      shift_dma_words = shift_dma_words + 1;
+    end
+  end
+
+  // Shift the engine's chains, the DMA stages' chains or both, then reset
+  // what was shifted. The chains take in scan_in and scan_dma_in, which
+  // stay at zero.
+  task automatic scan_shift(input bit engine, input bit dma, input int cycles);
+    int result_percent;
+    int memory_percent;
+    int dma_percent;
+
+    // Raise the enables after an edge at which no valid output waits for
+    // its ready. The gates withdraw a waiting valid, which the hold checks
+    // would take for a fault.
+    do begin
+      @(posedge clk);
+      #(clk_high * 0.5);
+    end while ((engine && (result_waiting || u_memory.request_waiting)) || (dma && u_dma.east_waiting));
+    scan_en = engine;
+    scan_dma_en = dma;
+    $display("[ivfs_tb] shift for %0d cycles from cycle %0d, scan_en %b scan_dma_en %b", cycles, cycle, scan_en, scan_dma_en);
+    wait_cycles(cycles);
+
+    // Hold the shifted side's ready inputs low until its reset has acted.
+    // In a netlist the synchronizers' scanned last stages keep the shifted
+    // state until the first edge after the enables fall.
+    result_percent = result_ready_percent;
+    memory_percent = memory_ready_percent;
+    dma_percent = dma_ready_percent;
+    if (engine) begin
+      result_ready_percent = 0;
+      memory_ready_percent = 0;
+    end
+    if (dma) begin
+      dma_ready_percent = 0;
+    end
+
+    // assert the resets, the register port's over a reg_clk edge
+    if (engine) begin
+      @(posedge reg_clk);
+      #(0.2);
+      reg_rst_n = 1'b0;
+      @(posedge reg_clk);
+    end
+    @(posedge clk);
+    #(clk_high * 0.5);
+    if (engine) begin
+      rst_n = 1'b0;
+    end
+    if (dma) begin
+      dma_rst_n = 1'b0;
+    end
+
+    // drop the enables an edge later, inside the bench's reset allowance
+    @(posedge clk);
+    #(clk_high * 0.5);
+    scan_en = 1'b0;
+    scan_dma_en = 1'b0;
+    wait_cycles(RESET_ALLOWANCE + 1);
+    if (engine) begin
+      flush_drivers();
+    end
+
+    // hold each reset for its minimum length after the fall
+    fork
+      begin
+        wait_cycles(RST_MIN_CYCLES);
+        #(clk_high * 0.5);
+        rst_n = 1'b1;
+        dma_rst_n = 1'b1;
+      end
+      begin
+        repeat (REG_RST_MIN_CYCLES) @(posedge reg_clk);
+        #(0.2);
+        reg_rst_n = 1'b1;
+      end
+    join
+    result_ready_percent = result_percent;
+    memory_ready_percent = memory_percent;
+    dma_ready_percent = dma_percent;
+  endtask
+
+  // Shift with a register read in flight, whose reg_ack would otherwise
+  // rise during the shift
+  task automatic scan_shift_reading(input bit dma, input int cycles);
+    logic [31:0] rdata;
+    bit acknowledged;
+    fork
+      reg_access(0, REG_ID, '0, rdata, acknowledged);
+      begin
+        repeat (2) @(posedge reg_clk);
+        scan_shift(1, dma, cycles);
+      end
+    join
+  endtask
+
+  // write the directory entries of a pool again
+  task automatic rewrite_lists(input int pool [$]);
+    foreach (pool[index]) begin
+      planned_lists.push_back(pool[index]);
+    end
+    write_planned_lists();
+  endtask
+
   // register and DMA resets alone, and register accesses during rst_n
   task automatic test_reset_others();
     int pool [$];
+    int short_lists [$];
+    longint scan_end;
     int batch;
     int lost_before;
     logic [31:0] value;
@@ -2033,6 +2158,73 @@
     batch = commit_batch(TABLE_RANDOM, 32'h07E5_0001, 1);
     push_probes(batch, 1);
     finish_checks(0);
+
+    // Shifts in mid-traffic. A shift leaves the engine's state undefined and
+    // may write the directory, so the engine is reset and the lists are
+    // written again after each shift of its chains.
+    watchdog_cycles = cycle + 30000;
+    dma_enable = 1;
+
+    // keep the batches short
+    foreach (pool[index]) begin
+      if (scoreboard.length[pool[index]] <= 100) begin
+        short_lists.push_back(pool[index]);
+      end
+    end
+
+    // the DMA stages' chains alone, with the engine reading
+    random_probes(batches_committed, short_lists, 5);
+    batch = commit_batch(TABLE_RANDOM, 32'h07E5_0002, 1);
+    push_probes(batch, 1);
+    wait_probes_sent(2000);
+    wait_fill_sent(4000);
+    while (memory_outstanding == 0) begin
+      @(posedge clk);
+    end
+    lost_before = dma_lost;
+    scan_shift(0, 1, SHIFT_CYCLES);
+    $display("[ivfs_tb] shift of the DMA stages' chains done, dma_rst_n dropped %0d words", dma_lost - lost_before);
+
+    // the engine's chains alone, in mid-drain with fill_ready high
+    wait_scan_end(batch_limit(batch), value, scan_end);
+    while (result_batch == batch && received_words == 0) begin
+      @(posedge clk);
+    end
+    if (result_batch != batch) begin
+      bench_fail($sformatf("batch %0d drained before the shift", batch));
+    end
+    lost_before = dma_lost;
+    shift_dma_words = 0;
+    scan_shift_reading(0, SHIFT_CYCLES);
+    $display("[ivfs_tb] shift of the engine's chains done, %0d DMA words passed during it", shift_dma_words);
+    if (shift_dma_words == 0) begin
+      bench_fail("no DMA word passed while the engine's chains shifted");
+    end
+    if (dma_lost != lost_before) begin
+      bench_fail("DMA words lost while the engine's chains shifted");
+    end
+    wait_quiet();
+    rewrite_lists(short_lists);
+
+    // both, with reads outstanding
+    random_probes(batches_committed, short_lists, 5);
+    batch = commit_batch(TABLE_RANDOM, 32'h07E5_0003, 1);
+    push_probes(batch, 1);
+    wait_probes_sent(2000);
+    wait_fill_sent(4000);
+    while (memory_outstanding == 0) begin
+      @(posedge clk);
+    end
+    scan_shift_reading(1, SHIFT_CYCLES);
+    $display("[ivfs_tb] shift of both chain groups done");
+    wait_quiet();
+    rewrite_lists(short_lists);
+
+    // the engine after the shifts
+    random_probes(batches_committed, short_lists, 5);
+    batch = commit_batch(TABLE_RANDOM, 32'h07E5_0004, 1);
+    push_probes(batch, 1);
+    finish_checks(0);
   endtask
 
   // resets at their minimum lengths, alone, together and across a transfer
