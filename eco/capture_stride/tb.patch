diff -ru a/tb/moldavite_ffe_tb.sv b/tb/moldavite_ffe_tb.sv
--- a/tb/moldavite_ffe_tb.sv
+++ b/tb/moldavite_ffe_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [15:0] STATUS_ADDR       = 16'h0008;
   localparam logic [15:0] CAPTURE_READ_ADDR = 16'h000C;
   localparam logic [15:0] CAPTURE_DATA_ADDR = 16'h0010;
+  localparam logic [15:0] CAPTURE_STRIDE_ADDR = 16'h0020;
   localparam logic [15:0] COEFF_ADDR        = 16'h0100;
   localparam logic [15:0] THRESHOLD_ADDR    = 16'h0140;
   localparam logic [15:0] LEVEL_ADDR        = 16'h0150;
@@ -548,16 +549,21 @@
 
   always @(posedge cfg_rst_n) cfg_release_ps = ps_now();
 
-  // Only a shadow write after a COMMIT and a CAPTURE_READ write after another may be delayed, and
-  // only until a STATUS read shows the flag clear or a control reset clears it.
+  // Only a shadow write after a COMMIT, a CAPTURE_READ write after another and a CAPTURE_STRIDE
+  // write after a CAPTURE_START may be delayed, and only until a STATUS read shows the flag clear or
+  // a control reset clears it.
   logic commit_may_be_pending = 1'b0;
   logic read_may_be_pending = 1'b0;
+  logic capture_may_be_pending = 1'b0;
+  logic [7:0] stride_value = '0;
 
   always @(negedge cfg_rst_n) begin
     cfg_reset_fell = 1'b1;
     control_reset_count++;
     commit_may_be_pending = 1'b0;
     read_may_be_pending = 1'b0;
+    capture_may_be_pending = 1'b0;
+    stride_value = '0;
   end
 
   always @(posedge cfg_clk) begin
@@ -674,7 +680,8 @@
     post_addr = addr;
     post_wdata = wdata;
     post_delayable = write && ((is_shadow(addr) && commit_may_be_pending) ||
-                               (word_address(addr) == CAPTURE_READ_ADDR && read_may_be_pending));
+                               (word_address(addr) == CAPTURE_READ_ADDR && read_may_be_pending) ||
+                               (word_address(addr) == CAPTURE_STRIDE_ADDR && capture_may_be_pending));
     post_valid = 1'b1;
     @(transfer_done);
     rdata = done_rdata;
@@ -686,7 +693,9 @@
     cfg_transfer(1'b1, addr, data, unused);
     a = word_address(addr);
     if (a == CONTROL_ADDR && data[0]) commit_may_be_pending = 1'b1;
+    if (a == CONTROL_ADDR && data[1]) capture_may_be_pending = 1'b1;
     if (a == CAPTURE_READ_ADDR) read_may_be_pending = 1'b1;
+    if (a == CAPTURE_STRIDE_ADDR) stride_value = data[7:0];
     if (is_shadow(addr)) begin
       if (a < THRESHOLD_ADDR) shadow.coeff[(a - COEFF_ADDR) / 4] = data[COEFF_WIDTH-1:0];
       else if (a < LEVEL_ADDR) shadow.threshold[(a - THRESHOLD_ADDR) / 4] = data[OUT_WIDTH-1:0];
@@ -763,6 +772,7 @@
     if (status[31:7] != 0) report($sformatf("STATUS bits beyond bit 6 read 0x%08h", status));
     if (!status[COMMIT_PENDING]) commit_may_be_pending = 1'b0;
     if (!status[READ_PENDING]) read_may_be_pending = 1'b0;
+    if (!status[CAPTURE_PENDING]) capture_may_be_pending = 1'b0;
     whole_in_reset = !rst_n && core_fall_ps > core_release_ps && core_fall_ps <= done_request_ps;
     if (whole_in_reset) begin
       // a control reset clears the pending flags on its own
@@ -931,9 +941,9 @@
   endfunction
 
   // CAPTURE
-  function automatic logic [127:0] capture_expected(int first, int sram, int address);
+  function automatic logic [127:0] capture_expected(int first, int sram, int address, int stride = 0);
     int index;
-    index = first + address;
+    index = first + address * (stride + 1);
     case (sram)
       0: return log_data[index][127:0];
       1: return log_data[index][255:128];
@@ -995,14 +1005,17 @@
   int    check_first;
   int    check_sram;
   int    check_address;
+  int    check_stride;
   string check_what;
   event    check_start;
   event    check_end;
 
-  task automatic capture_check(input int first, input int sram, input int address, input string what);
+  task automatic capture_check(input int first, input int sram, input int address, input string what,
+                               input int stride = 0);
     check_first = first;
     check_sram = sram;
     check_address = address;
+    check_stride = stride;
     check_what = what;
     -> check_start;
     @(check_end);
@@ -1011,24 +1024,26 @@
   initial forever begin
     logic [127:0] data;
     logic [127:0] value;
+    int index;
     @(check_start);
     capture_read(check_sram, check_address, COMMIT_CYCLES, data);
-    if (check_sram >= 3 && check_sram < NUM_SRAMS && !log_seen[check_first + check_address]) begin
-      report($sformatf("%s: word %0d of the capture never left the block", check_what, check_first + check_address));
+    index = check_first + check_address * (check_stride + 1);
+    if (check_sram >= 3 && check_sram < NUM_SRAMS && !log_seen[index]) begin
+      report($sformatf("%s: word %0d of the capture never left the block", check_what, index));
     end
-    value = capture_expected(check_first, check_sram, check_address);
+    value = capture_expected(check_first, check_sram, check_address, check_stride);
     if (data !== value) begin
       report($sformatf("%s: SRAM %0d address %0d read 0x%032h, expected 0x%032h (word %0d)",
-                       check_what, check_sram, check_address, data, value, check_first + check_address));
+                       check_what, check_sram, check_address, data, value, index));
     end
     -> check_end;
   end
 
   // Finds the first word of a capture from address 0 of SRAM 0. It must be presented after the
   // CAPTURE_START write was acknowledged and no later than the first word after the bench saw
-  // CAPTURE_PENDING clear.
+  // CAPTURE_PENDING clear. A capture still running is located with the records it has written.
   task automatic capture_locate(input longint start_ps, input longint taken_ps, input string what,
-                                output int first);
+                                output int first, input int stride = 0, input int records = CAPTURE_WORDS);
     logic [127:0] data;
     int latest;
     capture_read(0, 0, COMMIT_CYCLES, data);
@@ -1052,7 +1067,7 @@
       first = 0;
     end else if (first > latest) begin
       report($sformatf("%s: the capture began with word %0d, after word %0d that followed the start", what, first, latest));
-    end else if (first + CAPTURE_WORDS > log_data.size()) begin
+    end else if (first + (records - 1) * (stride + 1) + 1 > log_data.size()) begin
       report($sformatf("%s: the capture began with word %0d but only %0d words were presented", what, first, log_data.size()));
       first = 0;
     end
@@ -1087,27 +1102,37 @@
   endtask
 
   // Starts a capture, waits for its end and locates it.
-  task automatic capture_run(input string what, output int first);
+  task automatic capture_run(input string what, output int first, input int stride = 0);
     longint start_ps, taken_ps;
     int start_cycle;
     capture_start(start_ps, start_cycle);
     capture_wait(start_ps, start_cycle, taken_ps);
     repeat (LATENCY + 2) @(posedge clk);
-    capture_locate(start_ps, taken_ps, what, first);
+    capture_locate(start_ps, taken_ps, what, first, stride);
   endtask
 
-  task automatic capture_check_all(input int first, input string what);
+  task automatic capture_check_all(input int first, input string what, input int stride = 0);
     for (int s = 0; s < NUM_SRAMS; s++) begin
-      for (int a = 0; a < CAPTURE_WORDS; a++) capture_check(first, s, a, what);
+      for (int a = 0; a < CAPTURE_WORDS; a++) capture_check(first, s, a, what, stride);
     end
   endtask
 
-  task automatic capture_check_some(input int first, input string what);
-    capture_check(first, 4, 0, what);
-    capture_check(first, 1, 1, what);
-    capture_check(first, 3, 128, what);
-    capture_check(first, 2, 254, what);
-    capture_check(first, 0, 255, what);
+  task automatic capture_check_some(input int first, input string what, input int stride = 0);
+    capture_check(first, 4, 0, what, stride);
+    capture_check(first, 1, 1, what, stride);
+    capture_check(first, 3, 128, what, stride);
+    capture_check(first, 2, 254, what, stride);
+    capture_check(first, 0, 255, what, stride);
+  endtask
+
+  // CAPTURE STRIDE
+  // Bits beyond STRIDE carry random data, which the register drops.
+  task automatic stride_write(input int stride);
+    reg_write(CAPTURE_STRIDE_ADDR, {random32()} << 8 | 32'(stride));
+  endtask
+
+  task automatic stride_expect(input string what);
+    reg_expect(CAPTURE_STRIDE_ADDR, 32'(stride_value), what);
   endtask
 
   // RESETS
@@ -1245,7 +1270,7 @@
         reg_write(CONFIG_ADDR, 32'hffff_ffff);
         reg_expect(CONFIG_ADDR, NUM_TAPS, "CONFIG after a write to it");
         for (int i = 0; i < 10; i++) begin
-          logic [15:0] unlisted[10] = '{16'h0020, 16'h0024, 16'h00fc, 16'h0100 + 16'(4 * NUM_TAPS),
+          logic [15:0] unlisted[10] = '{16'h0028, 16'h0024, 16'h00fc, 16'h0100 + 16'(4 * NUM_TAPS),
                                         16'h014c, 16'h0160, 16'h0200, 16'h1000, 16'h8000, 16'hfffc};
           reg_write(unlisted[i], random32());
           reg_expect(unlisted[i], 32'h0, "unlisted address");
@@ -1805,6 +1830,318 @@
     drain();
   endtask
 
+  // CAPTURE STRIDE
+  function automatic int first_word_since(longint since_ps);
+    int first;
+    first = log_data.size();
+    for (int i = log_data.size() - 1; i >= 0 && log_present_ps[i] >= since_ps; i--) first = i;
+    return first;
+  endfunction
+
+  task automatic test_stride_capture();
+    longint start_ps, taken_ps, seen_ps;
+    int start_cycle;
+    int stride, dense, earlier, restart, first, expected_first;
+    int reached, earlier_reached;
+    bring_up();
+
+    // reset value and read-back
+    stride_expect("CAPTURE_STRIDE after power-up");
+    for (int n = 0; n < 4; n++) begin
+      stride_write(n == 0 ? 255 : random_range(0, 255));
+      stride_expect("CAPTURE_STRIDE read-back");
+    end
+    commit_config(random_config());
+
+    // stride 1 in traffic with bubbles, every record read back
+    stride_write(1);
+    traffic = TRAFFIC_RANDOM;
+    capture_run("stride 1 capture", dense, 1);
+    traffic = TRAFFIC_IDLE;
+    capture_check_all(dense, "stride 1 capture", 1);
+
+    // restart with a new stride written during the capture
+    stride_write(3);
+    traffic = TRAFFIC_RANDOM;
+    capture_start(start_ps, start_cycle);
+    capture_taken(start_ps, start_cycle, taken_ps);
+    cycles(random_range(100, 200));
+    capture_locate(start_ps, taken_ps, "stride 3 capture before its restart", earlier, 3, 1);
+    stride_write(1);
+    cycles(random_range(150, 300));
+    capture_start(start_ps, start_cycle);
+    capture_taken(start_ps, start_cycle, taken_ps);
+    cycles(random_range(40, 100));
+    traffic = TRAFFIC_IDLE;
+    cycles(LATENCY + 4);
+    capture_locate(start_ps, taken_ps, "capture restarted with stride 1", restart, 1, 1);
+    reached = (log_data.size() - restart + 1) / 2;
+    earlier_reached = (restart - earlier + 3) / 4;
+    status_expect(CAPTURE_BUSY, 1'b1, "CAPTURE_BUSY during the restarted capture");
+    for (int a = 0; a < earlier_reached + 3 && a < CAPTURE_WORDS; a++) begin
+      for (int s = 0; s < NUM_SRAMS; s++) begin
+        if (a < reached) capture_check(restart, s, a, "restarted capture", 1);
+        else if (a < earlier_reached) capture_check(earlier, s, a, "address not reached by the restart", 3);
+        else capture_check(dense, s, a, "address not reached by either capture", 1);
+      end
+    end
+    traffic = TRAFFIC_RANDOM;
+    wait_status_clear(CAPTURE_BUSY, 0, 0, "restarted capture", seen_ps);
+    cycles(LATENCY + 2);
+    traffic = TRAFFIC_IDLE;
+    capture_check_some(restart, "restarted capture", 1);
+
+    // marker on a valid word: every slot of a full-rate stream is valid
+    stride = random_range(2, 9);
+    stride_write(stride);
+    traffic = TRAFFIC_FULL;
+    capture_run("marker on a valid word", first, stride);
+    traffic = TRAFFIC_IDLE;
+    capture_check_some(first, "marker on a valid word", stride);
+
+    // marker on a bubble, restarting a capture that may be between records
+    stride_write(random_range(1, 6));
+    traffic = TRAFFIC_FULL;
+    capture_start(start_ps, start_cycle);
+    capture_taken(start_ps, start_cycle, taken_ps);
+    cycles(random_range(20, 60));
+    traffic = TRAFFIC_IDLE;
+    stride = random_range(1, 4);
+    stride_write(stride);
+    capture_start(start_ps, start_cycle);
+    capture_taken(start_ps, start_cycle, taken_ps);
+    cycles(10);
+    status_expect(CAPTURE_BUSY, 1'b1, "CAPTURE_BUSY while a started capture waits for words");
+    expected_first = log_data.size();
+    traffic = TRAFFIC_PATTERN;
+    wait_status_clear(CAPTURE_BUSY, 0, 0, "capture", seen_ps);
+    cycles(LATENCY + 2);
+    capture_locate(start_ps, taken_ps, "marker on a bubble", first, stride);
+    if (first != expected_first) begin
+      report($sformatf("marker on a bubble: the capture began with word %0d, expected the first word after it, %0d",
+                       first, expected_first));
+    end
+    traffic = TRAFFIC_IDLE;
+    capture_check_some(first, "marker on a bubble", stride);
+
+    // a stride write while the start is pending waits, so the pending capture keeps the earlier stride
+    stride_write(5);
+    traffic = TRAFFIC_PATTERN;
+    capture_start(start_ps, start_cycle);
+    stride_write(2);
+    taken_ps = done_ps;
+    status_expect(CAPTURE_PENDING, 1'b0, "CAPTURE_PENDING after a CAPTURE_STRIDE write that followed CAPTURE_START");
+    stride_expect("CAPTURE_STRIDE written while a start was pending");
+    wait_status_clear(CAPTURE_BUSY, 0, 0, "capture", seen_ps);
+    cycles(LATENCY + 2);
+    capture_locate(start_ps, taken_ps, "capture started before a stride write", first, 5);
+    capture_check_some(first, "capture started before a stride write", 5);
+
+    // CAPTURE_START and COMMIT pending together, at stride 2
+    write_config(random_config());
+    reg_write(CONTROL_ADDR, COMMIT | CAPTURE_START);
+    model_commit_acked(add_config(shadow), done_ps);
+    commit_ack_cycle = done_cycle;
+    commit_bounded = 1'b1;
+    start_ps = done_ps;
+    start_cycle = done_cycle;
+    commit_wait();
+    capture_wait(start_ps, start_cycle, taken_ps);
+    cycles(LATENCY + 2);
+    capture_locate(start_ps, taken_ps, "capture started with a commit", first, 2);
+    traffic = TRAFFIC_IDLE;
+    for (int a = 0; a < 12; a++) begin
+      capture_check(first, 0, a, "capture started with a commit", 2);
+      capture_check(first, 3, a, "capture started with a commit", 2);
+      capture_check(first, 4, a, "capture started with a commit", 2);
+    end
+    capture_check_some(first, "capture started with a commit", 2);
+    drain();
+  endtask
+
+  task automatic test_stride_long();
+    longint start_ps, taken_ps, seen_ps;
+    int start_cycle, begin_cycle;
+    int earlier, dense, first, last;
+    int reads;
+    logic [127:0] data;
+    bring_up();
+    commit_config(random_config());
+    traffic = TRAFFIC_PATTERN;
+    capture_run("earlier capture", earlier);
+
+    // reads during a full-rate burst at stride 1 use the skipped words
+    stride_write(1);
+    traffic = TRAFFIC_FULL;
+    cycles(4);
+    capture_start(start_ps, start_cycle);
+    capture_taken(start_ps, start_cycle, taken_ps);
+    for (int n = 0; n < 2; n++) begin
+      int sram;
+      sram = n == 0 ? 0 : 3;
+      capture_read(sram, 255, COMMIT_CYCLES, data);
+      if (data !== capture_expected(earlier, sram, 255)) begin
+        report($sformatf("read of SRAM %0d address 255 during a stride 1 burst gave 0x%032h, expected the earlier word 0x%032h",
+                         sram, data, capture_expected(earlier, sram, 255)));
+      end
+    end
+    status_expect(CAPTURE_BUSY, 1'b1, "CAPTURE_BUSY after two reads during a full-rate stride 1 burst");
+    wait_status_clear(CAPTURE_BUSY, 0, 0, "stride 1 capture", seen_ps);
+    cycles(LATENCY + 2);
+    capture_locate(start_ps, taken_ps, "full-rate stride 1 capture", dense, 1);
+    capture_check_some(dense, "full-rate stride 1 capture", 1);
+
+    // stride 255 in traffic with bubbles, read during the burst and then in full
+    stride_write(255);
+    traffic = TRAFFIC_RANDOM;
+    bubble_percent = 17;
+    long_bubble_permille = 2;
+    begin_cycle = core_cycle;
+    capture_start(start_ps, start_cycle);
+    capture_taken(start_ps, start_cycle, taken_ps);
+    capture_locate(start_ps, taken_ps, "stride 255 capture", first, 255, 1);
+
+    // An address 600 words behind the capture holds its record, one 600 words ahead the earlier one.
+    reads = 0;
+    while (log_data.size() - first < (CAPTURE_WORDS - 1) * 256 - 4000) begin
+      int progress, sram, address;
+      cycles(random_range(1500, 3500));
+      progress = log_data.size() - first;
+      sram = random_range(0, NUM_SRAMS - 1);
+      if (reads % 2 == 0) begin
+        address = (progress - 600) / 256;
+        capture_read(sram, address, COMMIT_CYCLES, data);
+        if (data !== capture_expected(first, sram, address, 255)) begin
+          report($sformatf("read of SRAM %0d address %0d during a stride 255 burst gave 0x%032h, expected its record 0x%032h",
+                           sram, address, data, capture_expected(first, sram, address, 255)));
+        end
+      end else begin
+        address = (progress + 600) / 256 + 1;
+        capture_read(sram, address, COMMIT_CYCLES, data);
+        if (data !== capture_expected(dense, sram, address, 1)) begin
+          report($sformatf("read of SRAM %0d address %0d during a stride 255 burst gave 0x%032h, expected the earlier word 0x%032h",
+                           sram, address, data, capture_expected(dense, sram, address, 1)));
+        end
+      end
+      reads++;
+      status_expect(CAPTURE_BUSY, 1'b1, "CAPTURE_BUSY during a stride 255 capture");
+    end
+    wait_status_clear(CAPTURE_BUSY, 0, 0, "stride 255 capture", seen_ps);
+    cycles(LATENCY + 2);
+    capture_locate(start_ps, taken_ps, "stride 255 capture", last, 255);
+    if (last != first) report($sformatf("stride 255 capture: address 0 changed from word %0d to word %0d", first, last));
+    $display("[%0.3f ns] %s: stride 255 capture of %0d valid words in %0d core cycles, %0d reads during it",
+             $realtime, test_name, (CAPTURE_WORDS - 1) * 256 + 1, core_cycle - begin_cycle, reads);
+    traffic = TRAFFIC_IDLE;
+    capture_check_all(first, "stride 255 capture", 255);
+    drain();
+  endtask
+
+  task automatic test_stride_reset();
+    longint start_ps, taken_ps, seen_ps, release_ps;
+    int start_cycle;
+    int stride, known, stopped, first, first_after, accepted, written, untouched;
+    logic [31:0] status;
+    bring_up();
+    commit_config(random_config());
+    traffic = TRAFFIC_PATTERN;
+    capture_run("reference capture", known);
+
+    // core reset alone in mid-capture
+    stride = random_range(1, 6);
+    stride_write(stride);
+    capture_start(start_ps, start_cycle);
+    capture_taken(start_ps, start_cycle, taken_ps);
+    cycles(random_range(100, 400));
+    capture_locate(start_ps, taken_ps, "capture before a core reset", stopped, stride, 1);
+    core_reset_begin();
+    accepted = log_data.size();
+    traffic = TRAFFIC_FULL;
+    cycles(random_range(4, 20));
+    core_reset_end();
+    wait_core_out_of_reset();
+    repeat (3) @(posedge cfg_clk);
+    status_expect(CAPTURE_BUSY, 1'b0, "CAPTURE_BUSY after a core reset stopped a stride capture");
+    stride_expect("CAPTURE_STRIDE after a core reset");
+
+    // Records of words accepted in the last cycles before the reset may be written on one side only.
+    written = (accepted - LATENCY - 2 - stopped + stride) / (stride + 1);
+    untouched = (accepted - stopped + stride) / (stride + 1);
+    capture_check(stopped, 0, 0, "capture stopped by a core reset", stride);
+    capture_check(stopped, 4, 0, "capture stopped by a core reset", stride);
+    capture_check(stopped, 2, written - 1, "capture stopped by a core reset", stride);
+    capture_check(stopped, 3, written - 1, "capture stopped by a core reset", stride);
+    for (int a = untouched; a < CAPTURE_WORDS && a < untouched + 2; a++) begin
+      capture_check(known, 1, a, "address not reached by the stopped capture");
+      capture_check(known, 4, a, "address not reached by the stopped capture");
+    end
+    capture_check(known, 3, CAPTURE_WORDS - 1, "address not reached by the stopped capture");
+
+    traffic = TRAFFIC_PATTERN;
+    capture_run("capture after a core reset", first, stride);
+    capture_check_some(first, "capture after a core reset", stride);
+
+    // capture start pending across a core reset, with a stride write waiting behind it
+    stride = random_range(1, 6);
+    stride_write(stride);
+    core_reset_begin();
+    traffic = TRAFFIC_IDLE;
+    capture_start(start_ps, start_cycle);
+    release_ps = NEVER;
+    fork
+      begin
+        #(60.0);
+        traffic = TRAFFIC_FULL;
+        core_reset_end();
+        release_ps = ps_now();
+      end
+    join_none
+    stride_write(stride + 3);
+    if (done_ps <= release_ps) report("CAPTURE_STRIDE write after a CAPTURE_START during a core reset completed before the reset ended");
+    status_expect(CAPTURE_PENDING, 1'b0, "CAPTURE_PENDING after the delayed CAPTURE_STRIDE write");
+    capture_wait(start_ps, start_cycle, taken_ps);
+    cycles(LATENCY + 2);
+    capture_locate(core_release_ps, taken_ps, "capture pending across a core reset", first, stride);
+    first_after = first_word_since(core_release_ps);
+    if (first != first_after) begin
+      report($sformatf("capture pending across a core reset began with word %0d, expected the first accepted word %0d",
+                       first, first_after));
+    end
+    traffic = TRAFFIC_IDLE;
+    capture_check_some(first, "capture pending across a core reset", stride);
+    stride_expect("CAPTURE_STRIDE after its delayed write");
+
+    traffic = TRAFFIC_PATTERN;
+    capture_run("capture with the delayed stride", first, stride + 3);
+    capture_check_some(first, "capture with the delayed stride", stride + 3);
+
+    // control reset alone in mid-capture
+    stride = random_range(1, 6);
+    stride_write(stride);
+    traffic = TRAFFIC_RANDOM;
+    capture_start(start_ps, start_cycle);
+    capture_taken(start_ps, start_cycle, taken_ps);
+    cycles(random_range(50, 300));
+    control_reset_begin();
+    #(12.3);
+    control_reset_end();
+    control_reset_released();
+    reg_expect(CAPTURE_STRIDE_ADDR, 32'h0, "CAPTURE_STRIDE in the first cycle after a control reset");
+    status_read(status);
+    if (status[3:0] != 4'b0) report($sformatf("pending flags 0x%0h after a control reset during a capture", status[3:0]));
+    if (!status[CAPTURE_BUSY]) report("CAPTURE_BUSY reads 0 after a control reset during a capture");
+    wait_status_clear(CAPTURE_BUSY, 0, 0, "capture across a control reset", seen_ps);
+    cycles(LATENCY + 2);
+    capture_locate(start_ps, taken_ps, "capture across a control reset", first, stride);
+    traffic = TRAFFIC_IDLE;
+    capture_check_some(first, "capture across a control reset", stride);
+
+    traffic = TRAFFIC_PATTERN;
+    capture_run("capture after a control reset", first);
+    capture_check_some(first, "capture after a control reset");
+    drain();
+  endtask
+
   // EXTREMES
   function automatic logic [WORD_WIDTH-1:0] shaped_word(logic [WORD_WIDTH-1:0] bits, int kind);
     /*verilator no_inline_task*/
@@ -1963,8 +2300,32 @@
   end
 
   initial begin
+    wait (run_started);
+    if (test_name == "stride_capture") begin
+      test_stride_capture();
+      -> run_done;
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "stride_long") begin
+      test_stride_long();
+      -> run_done;
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "stride_reset") begin
+      test_stride_reset();
+      -> run_done;
+    end
+  end
+
+  initial begin
     #0;
-    if (test_name == "capture") watchdog_ns = 600000.0;
+    if (test_name inside {"capture", "stride_capture", "stride_long", "stride_reset"}) watchdog_ns = 600000.0;
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
     fork
       begin
@@ -1976,7 +2337,8 @@
     join_none
 
     test_known = test_name inside {"workload", "bubbles", "commit", "core_reset", "reset_commit",
-                                   "reset_capture", "capture", "extremes"};
+                                   "reset_capture", "capture", "extremes", "stride_capture", "stride_long",
+                                   "stride_reset"};
     run_started = 1'b1;
     if (test_known) @(run_done);
     else report($sformatf("unknown test %s", test_name));
