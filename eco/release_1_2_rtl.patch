Written by make eco-rtl-patch: rtl/ and tb/ of release 1.2 against release 1.1 (8a7070d51421e9c717f7249efd6baad7a96f0d7d).
diff --git a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
index 288e894..c58d0b1 100644
--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -36,7 +36,7 @@ module ahb_registers (
   input  logic              clear_acknowledge
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5448_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5448_0101;  // metal revision 1 in bits 7:0
 
   // READ SOURCES
   localparam int READ_ID = 0;
@@ -162,9 +162,11 @@ module ahb_registers (
   end
 
   // CONTROL REGISTERS
-  logic [1:0] irq_enable;
+  logic [2:0] irq_enable;
   logic       result_valid;
   logic       overrun_flag;
+  logic       commit_done;
+  logic       commit_confirmed;  // the commit's SRAM write acknowledged
   logic       result_release;
   logic       snapshot_arrive;
   logic       result_accept;
@@ -177,13 +179,14 @@ module ahb_registers (
 
   always_ff @(posedge hclk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_enable <= 2'b00;
+      irq_enable <= 3'b000;
       result_valid <= 1'b0;
       overrun_flag <= 1'b0;
+      commit_done <= 1'b0;
       irq <= 1'b0;
     end else begin
       if (write_select[WRITE_IRQ_ENABLE]) begin
-        irq_enable <= ahb_hwdata[1:0];
+        irq_enable <= ahb_hwdata[2:0];
       end
       if (result_accept) begin
         result_valid <= 1'b1;
@@ -195,7 +198,12 @@ module ahb_registers (
       end else if (write_select[WRITE_IRQ_STATUS] && ahb_hwdata[1]) begin
         overrun_flag <= 1'b0;
       end
-      irq <= |({overrun_flag, result_valid} & irq_enable);
+      if (commit_confirmed) begin
+        commit_done <= 1'b1;
+      end else if (write_select[WRITE_IRQ_STATUS] && ahb_hwdata[2]) begin
+        commit_done <= 1'b0;
+      end
+      irq <= |({commit_done, overrun_flag, result_valid} & irq_enable);
     end
   end
 
@@ -231,7 +239,8 @@ module ahb_registers (
     .start       (write_select[WRITE_COMMIT]),
     .acknowledge (commit_acknowledge),
     .pending     (commit_pending),
-    .request     (commit_request)
+    .request     (commit_request),
+    .done        (commit_confirmed)
   );
 
   // COUNTER CLEAR
@@ -251,7 +260,8 @@ module ahb_registers (
     .start       (clear_start),
     .acknowledge (clear_acknowledge),
     .pending     (clear_pending),
-    .request     (clear_request)
+    .request     (clear_request),
+    .done        ()
   );
 
   logic [31:0] overrun_count;
@@ -327,8 +337,8 @@ module ahb_registers (
 
   assign read_value[READ_ID] = ID_VALUE;
   assign read_value[READ_STATUS] = {28'd0, result_valid, clear_pending, main_reset, commit_pending};
-  assign read_value[READ_IRQ_ENABLE] = {30'd0, irq_enable};
-  assign read_value[READ_IRQ_STATUS] = {30'd0, overrun_flag, result_valid};
+  assign read_value[READ_IRQ_ENABLE] = {29'd0, irq_enable};
+  assign read_value[READ_IRQ_STATUS] = {29'd0, commit_done, overrun_flag, result_valid};
   assign read_value[READ_DROP] = drop_count;
   assign read_value[READ_SEQUENCE] = sequence_count;
   assign read_value[READ_OVERRUN] = overrun_count;
diff --git a/rtl/handshake_requester.sv b/rtl/handshake_requester.sv
index 04f56af..06e60fe 100644
--- a/rtl/handshake_requester.sv
+++ b/rtl/handshake_requester.sv
@@ -5,11 +5,11 @@ module handshake_requester (
   input  logic start,        // a transfer is asked for
   input  logic acknowledge,  // from the other clock domain
   output logic pending,      // asked for and not yet acknowledged
-  output logic request
+  output logic request,
+  output logic done          // acknowledged, pending falls at the next edge
 );
 
   logic acknowledge_sync;
-  logic done;
 
   // The acknowledge synchronizer resets to busy, so after a reset of this
   // side alone a stale acknowledge is waited out before a new request.
diff --git a/tb/thp_tb.sv b/tb/thp_tb.sv
index 27904e3..326d96f 100644
--- a/tb/thp_tb.sv
+++ b/tb/thp_tb.sv
@@ -10,6 +10,7 @@ module thp_tb;
   localparam real RESET_MIN_NS = 40.0;          // four hclk cycles
   localparam int SNAPSHOT_AGE = 24;             // clk cycles a counter snapshot may lag (about 150 ns)
   localparam int COMMIT_TIMEOUT = 400;          // hclk cycles
+  localparam int COMMIT_READS = 40;             // back-to-back reads that outlast a commit handshake
   localparam int TONES = 2048;
 
   // REGISTER MAP
@@ -24,7 +25,7 @@ module thp_tb;
   localparam logic [11:0] ADDR_STAGE0 = 12'h040;
   localparam logic [11:0] ADDR_COMMIT = 12'h068;
   localparam logic [11:0] ADDR_POWER0_LO = 12'h080;
-  localparam logic [31:0] ID_VALUE = 32'h5448_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5448_0101;
 
   localparam int RESP_OKAY = 0;
   localparam int RESP_ERROR = 1;
@@ -666,6 +667,7 @@ module thp_tb;
     bit error;
     bit taken;
     bit main_flag;                              // MAIN_RESET in the data phase
+    real sample_ns;                             // hclk edge that ends the data phase
   } ahb_op_t;
 
   ahb_op_t ahb_ops [$];
@@ -706,6 +708,7 @@ module thp_tb;
         end else begin
           ahb_ops[in_data].rdata = ahb_hrdata;
           ahb_ops[in_data].error = ahb_hresp;
+          ahb_ops[in_data].sample_ns = $realtime;
           if (ahb_hresp && !first_error)
             fail($sformatf("AHB ERROR response without its first cycle at %h", ahb_ops[in_data].address));
           if (!ahb_hresp && first_error)
@@ -780,6 +783,7 @@ module thp_tb;
     op.error = 1'b0;
     op.taken = 1'b0;
     op.main_flag = 1'b0;
+    op.sample_ns = -1.0;
     return op;
   endfunction
 
@@ -810,24 +814,44 @@ module thp_tb;
   end
 
   // IRQ CHECK
-  logic [1:0] irq_enable_shadow = 2'b00;
+  logic [2:0] irq_enable_shadow = 3'b000;
   longint irq_enable_zero_since = 0;
 
   always @(posedge hclk) begin
     if (!fabric_sync2) begin
-      irq_enable_shadow = 2'b00;
+      irq_enable_shadow = 3'b000;
       irq_enable_zero_since = hcycle;
     end else if (checking && irq_enable_shadow == 0 && hcycle > irq_enable_zero_since + 2 && irq)
       fail("irq high while IRQ_ENABLE is zero");
   end
 
-  task automatic set_irq_enable(logic [1:0] value);
-    reg_write(ADDR_IRQ_ENABLE, {30'b0, value});
+  task automatic set_irq_enable(logic [2:0] value);
+    reg_write(ADDR_IRQ_ENABLE, {29'b0, value});
     if (value == 0 && irq_enable_shadow != 0)
       irq_enable_zero_since = hcycle;
     irq_enable_shadow = value;
   endtask
 
+  // irq changes, stamped with the hclk edge that makes them
+  bit irq_level = 1'b0;
+  real irq_rise_ns = -1.0;
+  real irq_fall_ns = -1.0;
+
+  always @(posedge hclk) begin
+    #(DRIVE_SKEW);
+    if (irq !== irq_level) begin
+      if (irq)
+        irq_rise_ns = $realtime - DRIVE_SKEW;
+      else
+        irq_fall_ns = $realtime - DRIVE_SKEW;
+      irq_level = irq;
+    end
+  end
+
+  function automatic bit same_edge(real first_ns, real second_ns);
+    return first_ns > second_ns - 0.5 && first_ns < second_ns + 0.5;
+  endfunction
+
   // STAGING AND COMMIT
   logic [31:0] stage_shadow [10];
   bit stage_known [10];
@@ -885,6 +909,54 @@ module thp_tb;
       commit_landed(tone);
   endtask
 
+  // COMMIT_DONE after a finished commit, then cleared
+  task automatic expect_commit_done(string when);
+    logic [31:0] status;
+    reg_read(ADDR_IRQ_STATUS, status);
+    if (!status[2])
+      fail($sformatf("IRQ_STATUS.COMMIT_DONE 0 %s", when));
+    reg_write(ADDR_IRQ_STATUS, 32'h4);
+  endtask
+
+  // The firmware's interrupt sequence: irq, COMMIT_DONE read and cleared.
+  task automatic wait_commit_irq(int tone, output bit done);
+    bit seen;
+    logic [31:0] status;
+    done = 1'b0;
+    wait_irq(COMMIT_TIMEOUT, seen);
+    if (!seen) begin
+      fail($sformatf("no irq for the commit of tone %0d", tone));
+      return;
+    end
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b0, ADDR_IRQ_STATUS, '0, RESP_OKAY));
+    ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
+    ahb_execute();
+    if (!ahb_ops[0].rdata[2])
+      fail($sformatf("irq for the commit of tone %0d with IRQ_STATUS %h", tone, ahb_ops[0].rdata));
+    if (ahb_ops[1].rdata[0])
+      fail($sformatf("STATUS.COMMIT_PENDING 1 after the irq for the commit of tone %0d", tone));
+    done = ahb_ops[0].rdata[2] && !ahb_ops[1].rdata[0];
+    clear_commit_done(1'b1);
+  endtask
+
+  // A write of 1 to COMMIT_DONE, which the next transfer sees; irq falls one hclk later.
+  task automatic clear_commit_done(bit irq_high);
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_IRQ_STATUS, 32'h4, RESP_OKAY));
+    ahb_ops.push_back(ahb_op(1'b0, ADDR_IRQ_STATUS, '0, RESP_OKAY));
+    irq_fall_ns = -1.0;
+    ahb_execute();
+    wait_hclk(2);
+    if (ahb_ops[1].rdata[2])
+      fail("IRQ_STATUS.COMMIT_DONE 1 in the transfer after a write of 1");
+    if (irq_high && !same_edge(irq_fall_ns, ahb_ops[0].sample_ns + HCLK_PERIOD))
+      fail($sformatf("irq fell at %.3f ns, expected one hclk after COMMIT_DONE was cleared at %.3f ns",
+                     irq_fall_ns, ahb_ops[0].sample_ns));
+    if (irq)
+      fail("irq high after IRQ_STATUS.COMMIT_DONE was cleared");
+  endtask
+
   int programmed [$];
 
   task automatic program_tone(int tone);
@@ -1212,7 +1284,7 @@ module thp_tb;
     avoid_edges();
     pulse_fabric_reset(RESET_MIN_NS);
     ahb_ops.delete();
-    ahb_ops.push_back(ahb_op(1'b1, ADDR_IRQ_ENABLE, 32'h3, RESP_OKAY));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_IRQ_ENABLE, 32'h7, RESP_OKAY));
     if (power_first)
       ahb_ops.push_back(ahb_op(1'b0, ADDR_POWER0_LO + 12'(4 * random_below(6)), '0, RESP_MAIN));
     first = ahb_ops.size();
@@ -1227,7 +1299,7 @@ module thp_tb;
                      ahb_ops[first].rdata));
     if (ahb_ops[first + 1].rdata[0] || ahb_ops[first + 1].rdata[2] || ahb_ops[first + 1].rdata[3])
       fail($sformatf("STATUS %h right after hresetn", ahb_ops[first + 1].rdata));
-    if (ahb_ops[first + 2].rdata[1:0] != 0)
+    if (ahb_ops[first + 2].rdata[2:0] != 0)
       fail($sformatf("IRQ_STATUS %h right after hresetn", ahb_ops[first + 2].rdata));
   endtask
 
@@ -1401,7 +1473,9 @@ module thp_tb;
     feed_tone = 0;
     wait_clk(200);
 
-    // firmware updates tones of a stream at full rate
+    // firmware updates tones of a stream at full rate, driven by the commit interrupt
+    reg_write(ADDR_IRQ_STATUS, 32'h4);
+    set_irq_enable(3'b100);
     for (int index = 0; index < 40; index++) begin
       tone = index % 10 == 3 ? random_below(TONES) : programmed[random_below(programmed.size())];
       set_id = random_kind_set();
@@ -1413,7 +1487,7 @@ module thp_tb;
         reg_write(ADDR_STAGE0 + 12'(4 * random_below(10)), random32(), RESP_ERROR);
         reg_write(ADDR_COMMIT, 32'(random_below(TONES)), RESP_ERROR);
       end
-      wait_commit_done(tone, done);
+      wait_commit_irq(tone, done);
       if (done) begin
         if (current_set[tone] < 0)
           programmed.push_back(tone);
@@ -1421,6 +1495,7 @@ module thp_tb;
       end
       wait_hclk(random_below(50));
     end
+    set_irq_enable(3'b000);
 
     // the same tone read every fourth cycle while its commit lands
     feed_base = 4 * (1 + random_below(TONES / 4 - 1));
@@ -1473,6 +1548,7 @@ module thp_tb;
     end
 
     // main reset in each cycle of the commit handshake
+    reg_write(ADDR_IRQ_STATUS, 32'h4);
     for (int step = 0; step < 48; step++) begin
       tone = programmed[first_b + step];
       start_commit(tone, random_kind_set());
@@ -1486,9 +1562,17 @@ module thp_tb;
         join
       else
         pulse_main_reset(RESET_MIN_NS);
+      ahb_ops.delete();
+      ahb_ops.push_back(ahb_op(1'b0, ADDR_IRQ_STATUS, '0, RESP_OKAY));
+      ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
+      ahb_execute();
+      if (ahb_ops[0].rdata[2] && ahb_ops[1].rdata[0])
+        fail("IRQ_STATUS.COMMIT_DONE 1 before COMMIT_PENDING fell, after a main reset");
       wait_commit_done(tone, done);
-      if (done)
+      if (done) begin
         commit_landed(tone);
+        expect_commit_done("after a commit cut by a main reset");
+      end
     end
     check_staging();
 
@@ -1504,8 +1588,14 @@ module thp_tb;
       reg_read(ADDR_STATUS, data);
       if (data[0])
         fail("STATUS.COMMIT_PENDING set after hresetn");
+
+      // the withdrawn commit sets no COMMIT_DONE, the next one does
+      reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'h4);
+      wait_hclk(30);
+      reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'h4);
       other = programmed[first_b + random_below(48)];
       commit_tone(other, random_kind_set());
+      expect_commit_done("after the first commit that follows hresetn");
     end
     check_staging();
 
@@ -1595,6 +1685,7 @@ module thp_tb;
       reg_read(ADDR_STATUS, data);
       if (data[1:0] != 2'b00)
         fail($sformatf("STATUS %h right after both resets", data));
+      reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'h4);
       reg_read(ADDR_POWER0_LO, data, RESP_OKAY);
       commit_tone(programmed[first_b + random_below(48)], random_kind_set());
       wait_clk(300);
@@ -1603,6 +1694,7 @@ module thp_tb;
     // long main reset with a commit pending
     tone = programmed[first_a + 44];
     set_id = random_kind_set();
+    reg_write(ADDR_IRQ_STATUS, 32'h4);
     start_commit(tone, set_id);
     avoid_edges(2000.0);
     rst_n = 1'b0;
@@ -1610,6 +1702,7 @@ module thp_tb;
     reg_read(ADDR_STATUS, data);
     if (data[1:0] != 2'b11)
       fail($sformatf("STATUS %h with a commit pending in a long main reset", data));
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'h4);
     reg_write(ADDR_STAGE0 + 12'(4 * random_below(10)), random32(), RESP_ERROR);
     reg_write(ADDR_COMMIT, 32'(random_below(TONES)), RESP_ERROR);
     reg_write(ADDR_COUNTER_CLEAR, 32'h1, RESP_ERROR);
@@ -1620,8 +1713,10 @@ module thp_tb;
     #(1600.0);
     rst_n = 1'b1;
     wait_commit_done(tone, done);
-    if (done)
+    if (done) begin
       commit_landed(tone);
+      expect_commit_done("after a commit held over a long main reset");
+    end
     check_staging();
 
     // counter clears cut by each reset
@@ -1784,6 +1879,7 @@ module thp_tb;
       programmed.push_back(tone);
     end
     program_tones(128);
+    reg_write(ADDR_IRQ_STATUS, 32'h4);
     set_irq_enable(2'b01);
     base = power_results.size();
 
@@ -1901,6 +1997,248 @@ module thp_tb;
     reg_expect(ADDR_OVERRUN_COUNT, 32'd0);
   endtask
 
+  // COMMIT DONE
+  // A read returns the flags as they stood after the hclk edge before the one that ends it, and
+  // a write acts at the edge that ends it. irq edges are stamped by the monitor above.
+
+  // Reads back to back, of STATUS (pattern 0), IRQ_STATUS (1) or both in turn (2), behind a
+  // COMMIT if asked. Gives the edges at which COMMIT_PENDING fell and COMMIT_DONE rose (-1 if
+  // unseen) and holds every pair of reads to one edge for both.
+  task automatic commit_reads(bit with_commit, int tone, int pattern, int count, output real fall_ns,
+                              output real rise_ns);
+    int first;
+    bit consistent;
+    real status_edge, done_edge;
+    ahb_ops.delete();
+    if (with_commit)
+      ahb_ops.push_back(ahb_op(1'b1, ADDR_COMMIT, 32'(tone), RESP_OKAY));
+    first = ahb_ops.size();
+    for (int index = 0; index < count; index++)
+      ahb_ops.push_back(ahb_op(1'b0, pattern == 1 || (pattern == 2 && index % 2 == 1) ? ADDR_IRQ_STATUS : ADDR_STATUS,
+                               '0, RESP_OKAY));
+    ahb_execute();
+
+    if (with_commit && ahb_ops[first].address == ADDR_STATUS && !ahb_ops[first].rdata[0])
+      fail("STATUS.COMMIT_PENDING 0 in the transfer after COMMIT");
+    fall_ns = -1.0;
+    rise_ns = -1.0;
+    for (int index = first; index < ahb_ops.size(); index++) begin
+      if (ahb_ops[index].address == ADDR_STATUS) begin
+        if (ahb_ops[index].rdata[0] && fall_ns >= 0)
+          fail($sformatf("STATUS.COMMIT_PENDING 1 again at %.3f ns", ahb_ops[index].sample_ns));
+        if (!ahb_ops[index].rdata[0] && fall_ns < 0)
+          fall_ns = ahb_ops[index].sample_ns - HCLK_PERIOD;
+      end else begin
+        if (!ahb_ops[index].rdata[2] && rise_ns >= 0)
+          fail($sformatf("IRQ_STATUS.COMMIT_DONE 0 again at %.3f ns", ahb_ops[index].sample_ns));
+        if (ahb_ops[index].rdata[2] && rise_ns < 0)
+          rise_ns = ahb_ops[index].sample_ns - HCLK_PERIOD;
+      end
+    end
+
+    consistent = 1'b1;
+    for (int status_index = first; status_index < ahb_ops.size(); status_index++)
+      for (int done_index = first; done_index < ahb_ops.size(); done_index++)
+        if (ahb_ops[status_index].address == ADDR_STATUS && ahb_ops[done_index].address == ADDR_IRQ_STATUS) begin
+          status_edge = ahb_ops[status_index].sample_ns;
+          done_edge = ahb_ops[done_index].sample_ns;
+          if (ahb_ops[status_index].rdata[0] && ahb_ops[done_index].rdata[2] && done_edge < status_edge + 0.5)
+            consistent = 1'b0;
+          if (!ahb_ops[status_index].rdata[0] && !ahb_ops[done_index].rdata[2] && done_edge > status_edge - 0.5)
+            consistent = 1'b0;
+        end
+    if (!consistent)
+      fail($sformatf("COMMIT_DONE and COMMIT_PENDING reads of tone %0d do not change at one hclk edge", tone));
+  endtask
+
+  task automatic commit_done_trials();
+    real fall_ns, rise_ns, change_ns, commit_ns, write_ns;
+    int tone, set_id, fall_cycles, meets, sweep;
+    bit done, expected;
+    logic [31:0] data;
+    ahb_op_t sweep_ops [$];
+
+    // set at the fall of COMMIT_PENDING, read through each register and through both in turn
+    set_irq_enable(3'b100);
+    clear_commit_done(1'b0);
+    fall_cycles = 0;
+    for (int pattern = 0; pattern < 3; pattern++) begin
+      tone = 9 + pattern;
+      set_id = random_kind_set();
+      write_staging(set_id);
+      pending_set[tone] = set_id;
+      irq_rise_ns = -1.0;
+      commit_reads(1'b1, tone, pattern, COMMIT_READS, fall_ns, rise_ns);
+      commit_ns = ahb_ops[0].sample_ns;
+      wait_hclk(2);
+      change_ns = pattern == 1 ? rise_ns : fall_ns;
+      if (change_ns < 0) begin
+        fail($sformatf("commit of tone %0d: no change of %s in %0d reads", tone,
+                       pattern == 1 ? "IRQ_STATUS.COMMIT_DONE" : "STATUS.COMMIT_PENDING", COMMIT_READS));
+        continue;
+      end
+      commit_landed(tone);
+      if (!same_edge(irq_rise_ns, change_ns + HCLK_PERIOD))
+        fail($sformatf("commit of tone %0d: %s at %.3f ns, irq rose at %.3f ns, expected one hclk later", tone,
+                       pattern == 1 ? "COMMIT_DONE rose" : "COMMIT_PENDING fell", change_ns, irq_rise_ns));
+      if (pattern == 0)
+        fall_cycles = int'((fall_ns - commit_ns) / HCLK_PERIOD);
+      if (pattern == 1)
+        reg_expect(ADDR_STATUS, 32'h0);
+      else
+        reg_expect(ADDR_IRQ_STATUS, 32'h4);
+      clear_commit_done(1'b1);
+    end
+
+    // enable masking, and writes of 0
+    set_irq_enable(3'b011);
+    irq_rise_ns = -1.0;
+    commit_tone(9, random_kind_set());
+    wait_hclk(4);
+    if (irq_rise_ns >= 0 || irq)
+      fail("irq rose with IRQ_STATUS.COMMIT_DONE set and its enable 0");
+    reg_write(ADDR_IRQ_STATUS, 32'h3);
+    reg_expect(ADDR_IRQ_STATUS, 32'h4);
+    set_irq_enable(3'b100);
+    wait_hclk(2);
+    if (!same_edge(irq_rise_ns, ahb_ops[0].sample_ns + HCLK_PERIOD))
+      fail($sformatf("irq rose at %.3f ns, expected one hclk after IRQ_ENABLE.COMMIT_DONE was set at %.3f ns",
+                     irq_rise_ns, ahb_ops[0].sample_ns));
+    irq_fall_ns = -1.0;
+    set_irq_enable(3'b011);
+    wait_hclk(2);
+    if (!same_edge(irq_fall_ns, ahb_ops[0].sample_ns + HCLK_PERIOD))
+      fail($sformatf("irq fell at %.3f ns, expected one hclk after IRQ_ENABLE.COMMIT_DONE was cleared at %.3f ns",
+                     irq_fall_ns, ahb_ops[0].sample_ns));
+    set_irq_enable(3'b100);
+    irq_fall_ns = -1.0;
+    reg_write(ADDR_IRQ_STATUS, 32'h0);
+    wait_hclk(2);
+    if (irq_fall_ns >= 0 || !irq)
+      fail("irq fell on a write of 0 to IRQ_STATUS");
+    clear_commit_done(1'b1);
+
+    // a write of 1 on each edge round the fall of COMMIT_PENDING; on that edge the set wins
+    if (fall_cycles < 4 || fall_cycles > COMMIT_READS)
+      fall_cycles = COMMIT_READS / 2;
+    meets = 0;
+    sweep = 0;
+    for (int reads = fall_cycles - 4; reads < fall_cycles + 2; reads++) begin
+      tone = 13 + sweep % 3;
+      sweep++;
+      set_id = random_kind_set();
+      write_staging(set_id);
+      pending_set[tone] = set_id;
+      ahb_ops.delete();
+      ahb_ops.push_back(ahb_op(1'b1, ADDR_COMMIT, 32'(tone), RESP_OKAY));
+      for (int index = 0; index < reads; index++)
+        ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
+      ahb_ops.push_back(ahb_op(1'b1, ADDR_IRQ_STATUS, 32'h4, RESP_OKAY));
+      irq_rise_ns = -1.0;
+      irq_fall_ns = -1.0;
+      ahb_execute();
+      sweep_ops = ahb_ops;
+      write_ns = sweep_ops[reads + 1].sample_ns;
+      wait_commit_done(tone, done);
+      if (done)
+        commit_landed(tone);
+      wait_hclk(2);
+      reg_read(ADDR_IRQ_STATUS, data);
+      if (irq_rise_ns < 0) begin
+        fail($sformatf("no irq for the commit of tone %0d", tone));
+        continue;
+      end
+      fall_ns = irq_rise_ns - HCLK_PERIOD;
+      for (int index = 1; index <= reads; index++)
+        if (sweep_ops[index].rdata[0] != (sweep_ops[index].sample_ns - HCLK_PERIOD < fall_ns - 0.5))
+          fail($sformatf("STATUS.COMMIT_PENDING %0d at %.3f ns, while irq rose one hclk after %.3f ns",
+                         sweep_ops[index].rdata[0], sweep_ops[index].sample_ns, fall_ns));
+      expected = fall_ns > write_ns - 0.5;
+      if (data[2] != expected)
+        fail($sformatf("COMMIT_PENDING fell at %.3f ns and 1 was written to COMMIT_DONE at %.3f ns: COMMIT_DONE %0d, expected %0d",
+                       fall_ns, write_ns, data[2], expected));
+      if (!expected && !same_edge(irq_fall_ns, write_ns + HCLK_PERIOD))
+        fail($sformatf("irq fell at %.3f ns, expected one hclk after COMMIT_DONE was cleared at %.3f ns",
+                       irq_fall_ns, write_ns));
+      if (same_edge(fall_ns, write_ns))
+        meets++;
+      if (data[2])
+        clear_commit_done(1'b1);
+    end
+    if (meets == 0)
+      fail("bench: no write of 1 to IRQ_STATUS.COMMIT_DONE met the fall of COMMIT_PENDING");
+    note($sformatf("%0d of %0d writes of 1 to COMMIT_DONE met the fall of COMMIT_PENDING", meets, sweep));
+
+    // hresetn with a commit pending and COMMIT_DONE set clears both, and the withdrawn commit
+    // sets no COMMIT_DONE
+    for (int trial = 0; trial < 4; trial++) begin
+      set_irq_enable(3'b100);
+      commit_tone(9 + trial % 3, random_kind_set());
+      reg_expect(ADDR_IRQ_STATUS, 32'h4);
+      start_commit(20 + trial, random_kind_set());
+      wait_hclk(1 + 4 * trial);
+      random_phase();
+      avoid_edges();
+      pulse_fabric_reset(RESET_MIN_NS);
+      @(posedge hclk);
+      ahb_ops.delete();
+      ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
+      ahb_ops.push_back(ahb_op(1'b0, ADDR_IRQ_STATUS, '0, RESP_OKAY));
+      ahb_execute();
+      if (ahb_ops[0].rdata[0] || ahb_ops[1].rdata[2])
+        fail($sformatf("STATUS %h and IRQ_STATUS %h after hresetn with a commit pending", ahb_ops[0].rdata,
+                       ahb_ops[1].rdata));
+      set_irq_enable(3'b100);
+      irq_rise_ns = -1.0;
+      wait_hclk(30);
+      reg_expect(ADDR_IRQ_STATUS, 32'h0);
+      if (irq_rise_ns >= 0)
+        fail("irq for a commit withdrawn by hresetn");
+    end
+
+    // the first commit after hresetn raises irq as usual
+    start_commit(11, random_kind_set());
+    wait_commit_irq(11, done);
+    if (done)
+      commit_landed(11);
+
+    // a main reset with a commit pending: COMMIT_DONE sets when the commit completes after it
+    tone = 10;
+    set_id = random_kind_set();
+    write_staging(set_id);
+    pending_set[tone] = set_id;
+    reg_write(ADDR_COMMIT, 32'(tone));
+    avoid_edges(600.0);
+    rst_n = 1'b0;
+    wait_hclk(3);
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
+    ahb_ops.push_back(ahb_op(1'b0, ADDR_IRQ_STATUS, '0, RESP_OKAY));
+    ahb_execute();
+    if (ahb_ops[0].rdata[1:0] != 2'b11 || ahb_ops[1].rdata[2])
+      fail($sformatf("STATUS %h and IRQ_STATUS %h in a main reset with a commit pending", ahb_ops[0].rdata,
+                     ahb_ops[1].rdata));
+    #(560.0);
+    while (near_edge($realtime))
+      #(0.05);
+    main_rise_ns = $realtime;
+    rst_n = 1'b1;
+    irq_rise_ns = -1.0;
+    commit_reads(1'b0, tone, 0, 2 * COMMIT_READS, fall_ns, rise_ns);
+    wait_hclk(2);
+    if (fall_ns < 0)
+      fail($sformatf("STATUS.COMMIT_PENDING still 1 %0d reads after the main reset", 2 * COMMIT_READS));
+    else begin
+      commit_landed(tone);
+      if (!same_edge(irq_rise_ns, fall_ns + HCLK_PERIOD))
+        fail($sformatf("COMMIT_PENDING fell at %.3f ns after the main reset, irq rose at %.3f ns", fall_ns,
+                       irq_rise_ns));
+    end
+    reg_expect(ADDR_IRQ_STATUS, 32'h4);
+    clear_commit_done(1'b1);
+    set_irq_enable(3'b000);
+  endtask
+
   // REGISTER MAP
   localparam int UNMAPPED_COUNT = 12;
   localparam logic [11:0] UNMAPPED [UNMAPPED_COUNT] = '{12'h020, 12'h024, 12'h03C, 12'h06C, 12'h070, 12'h07C,
@@ -1914,7 +2252,6 @@ module thp_tb;
     int tone;
     bit done;
     start_up();
-    program_tone(8);
 
     // reset values
     reg_expect(ADDR_ID, ID_VALUE);
@@ -1928,6 +2265,8 @@ module thp_tb;
     reg_expect(ADDR_COUNTER_CLEAR, 32'h0);
     if (irq)
       fail("irq high after reset");
+    program_tone(8);
+    reg_expect(ADDR_IRQ_STATUS, 32'h4);
 
     // read-write registers
     for (int word = 0; word < 10; word++) begin
@@ -1937,14 +2276,17 @@ module thp_tb;
       stage_known[word] = 1'b1;
     end
     check_staging();
-    set_irq_enable(2'b11);
+    set_irq_enable(3'b011);
     reg_expect(ADDR_IRQ_ENABLE, 32'h3);
-    set_irq_enable(2'b10);
+    set_irq_enable(3'b010);
     reg_expect(ADDR_IRQ_ENABLE, 32'h2);
-    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFD);
-    irq_enable_shadow = 2'b01;
+    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF9);
+    irq_enable_shadow = 3'b001;
     reg_expect(ADDR_IRQ_ENABLE, 32'h1);
-    set_irq_enable(2'b00);
+    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFC);
+    irq_enable_shadow = 3'b100;
+    reg_expect(ADDR_IRQ_ENABLE, 32'h4);
+    set_irq_enable(3'b000);
     reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
     reg_expect(ADDR_IRQ_STATUS, 32'h0);
 
@@ -2087,6 +2429,8 @@ module thp_tb;
     if (done)
       commit_landed(16);
 
+    commit_done_trials();
+
     // accesses while the main domain is in reset
     avoid_edges(1000.0);
     rst_n = 1'b0;
