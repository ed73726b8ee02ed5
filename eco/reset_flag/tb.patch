diff -ru a/tb/moldavite_ffe_tb.sv b/tb/moldavite_ffe_tb.sv
--- a/tb/moldavite_ffe_tb.sv
+++ b/tb/moldavite_ffe_tb.sv
@@ -259,7 +259,7 @@
       next_forced_ps = NEVER;
       commit_target = target;
     end
-    // a commit written during a core reset applies from the first accepted word after it
+    // the tests write a commit during a core reset well before its end, so it applies from the first accepted word after it
     if (!rst_n) next_forced_ps = 0;
     commit_outstanding = 1'b1;
     commit_voided = 1'b0;
@@ -284,8 +284,9 @@
     end
   endfunction
 
-  // The last STATUS read before the core reset ends shows whether the commit is still pending. It is
-  // then answered in the first core cycle after the reset and applies from the first accepted word.
+  // The last STATUS read before the core reset ends shows whether the commit is still pending. The
+  // tests end the reset well after that read, so the commit is then answered in the first core cycle
+  // after the reset and applies from the first accepted word.
   // Otherwise it completed before the reset, which returned the active set to zero.
   function automatic void model_resolve_commit(logic pending);
     if (!commit_resolve_needed) return;
@@ -904,7 +905,7 @@
     commit_wait();
   endtask
 
-  task automatic clear_reset_flag();
+  task automatic clear_reset_flag(input string what = "CORE_RESET_FLAG after a completed CLEAR_RESET_FLAG");
     longint seen_ps;
     int from_cycle;
     logic bounded;
@@ -914,7 +915,7 @@
     wait_status_clear(CLEAR_PENDING, bounded ? COMMIT_CYCLES : 0, from_cycle, "flag clear", seen_ps);
     // the flag is read through its own synchronizer
     repeat (3) @(posedge cfg_clk);
-    status_expect(CORE_RESET_FLAG, 1'b0, "CORE_RESET_FLAG after a completed CLEAR_RESET_FLAG");
+    status_expect(CORE_RESET_FLAG, 1'b0, what);
   endtask
 
   function automatic config_t random_config();
@@ -2142,6 +2143,132 @@
     drain();
   endtask
 
+  // CORE RESET FLAG AND A FLAG CLEAR NEAR A CORE RESET
+  // Times are in ns from edge A, the cfg_clk edge at which a CLEAR_RESET_FLAG write completes.
+  // Every case starts with the flag cleared and ends with a clear long after the reset.
+  task automatic flag_kept(input string what);
+    longint seen_ps;
+    logic [31:0] status;
+    wait_status_clear(CLEAR_PENDING, 0, 0, what, seen_ps);
+    repeat (3) @(posedge cfg_clk);
+    status_read(status);
+    if (!status[CORE_RESET_FLAG]) report($sformatf("%s: CORE_RESET_FLAG reads 0 after the reset", what));
+    clear_reset_flag();
+  endtask
+
+  // The second write is presented the given number of cfg_clk cycles after the first one completes.
+  task automatic second_clear(input int gap);
+    reg_write(CONTROL_ADDR, CLEAR_RESET_FLAG);
+    wait_after_ack(0.1);
+    repeat (gap) @(posedge cfg_clk);
+    reg_write(CONTROL_ADDR, CLEAR_RESET_FLAG);
+  endtask
+
+  task automatic short_reset(input real fall, input real width);
+    wait_after_ack(fall);
+    rst_n = 1'b0;
+    #(width);
+    rst_n = 1'b1;
+  endtask
+
+  task automatic test_reset_flag();
+    real rise;
+    real fall;
+    real widths[4] = '{0.3, 0.65, 2.0, 4.0};
+    bring_up();
+    traffic = TRAFFIC_FULL;
+    clear_reset_flag();
+
+    // clear written while rst_n is low
+    for (int n = 0; n < 25; n++) begin
+      rise = n < 19 ? 0.1 + 0.25 * n : 5.6 + 2.9 * (n - 19);
+      core_reset_begin();
+      repeat (2) @(posedge cfg_clk);
+      reg_write(CONTROL_ADDR, CLEAR_RESET_FLAG);
+      wait_after_ack(rise);
+      rst_n = 1'b1;
+      flag_kept($sformatf("case A, rst_n rising %0.2f ns after the clear", rise));
+    end
+
+    // the same with the clear written while a first one's handshake returns to zero
+    for (int n = 0; n < 11; n++) begin
+      rise = 0.1 + 0.5 * n;
+      second_clear(3);
+      rst_n = 1'b0;
+      wait_after_ack(rise);
+      rst_n = 1'b1;
+      flag_kept($sformatf("case A, second clear 3 cfg_clk cycles after the first, rst_n falling 2.5 ns before it and rising %0.2f ns after it",
+                          rise));
+    end
+
+    // short reset falling after a clear
+    for (int n = 0; n < 21; n++) begin
+      fall = 0.1 + 0.5 * n;
+      reg_write(CONTROL_ADDR, CLEAR_RESET_FLAG);
+      short_reset(fall, 1.0);
+      flag_kept($sformatf("case B, 1.00 ns reset falling %0.2f ns after the clear", fall));
+    end
+    for (int w = 0; w < $size(widths); w++) begin
+      for (int n = 0; n < 7; n++) begin
+        fall = 0.1 + 0.75 * n;
+        reg_write(CONTROL_ADDR, CLEAR_RESET_FLAG);
+        short_reset(fall, widths[w]);
+        flag_kept($sformatf("case B, %0.2f ns reset falling %0.2f ns after the clear", widths[w], fall));
+      end
+    end
+
+    // short reset falling after a second clear
+    for (int gap = 0; gap <= 4; gap++) begin
+      for (int n = 0; n < (gap == 3 ? 25 : 3); n++) begin
+        fall = gap == 3 ? 0.1 + 0.5 * n : 0.1 + 1.5 * n;
+        second_clear(gap);
+        short_reset(fall, 0.65);
+        flag_kept($sformatf("case B, second clear %0d cfg_clk cycles after the first, 0.65 ns reset falling %0.2f ns after it",
+                            gap, fall));
+      end
+    end
+
+    // clear written at once when CORE_IN_RESET reads 0, with rst_n rising at each phase of the poll
+    for (int n = 0; n < 20; n++) begin
+      core_reset_begin();
+      repeat (4) @(posedge cfg_clk);
+      fork
+        begin
+          #(8.1 + 0.5 * n);
+          rst_n = 1'b1;
+        end
+      join_none
+      wait_core_out_of_reset();
+      clear_reset_flag($sformatf("clear written once CORE_IN_RESET reads 0, rst_n rising %0.1f ns into the poll", 8.1 + 0.5 * n));
+    end
+
+    // clear acknowledged 23 to 28 ns after a 1 ns reset, which must clear the flag from 25 ns on
+    for (int n = 0; n < 20; n++) begin
+      longint rise_ps;
+      longint ack_ps;
+      longint seen_ps;
+      logic [31:0] status;
+      @(posedge cfg_clk);
+      #(0.1 + 0.25 * n);
+      rst_n = 1'b0;
+      #(1.0);
+      rst_n = 1'b1;
+      rise_ps = ps_now();
+      #(18.0);
+      reg_write(CONTROL_ADDR, CLEAR_RESET_FLAG);
+      ack_ps = done_ps;
+      wait_status_clear(CLEAR_PENDING, 0, 0, "flag clear after a 1 ns core reset", seen_ps);
+      repeat (3) @(posedge cfg_clk);
+      status_read(status);
+      if (ack_ps - rise_ps >= 25000 && status[CORE_RESET_FLAG]) begin
+        report($sformatf("clear acknowledged %0.2f ns after a 1 ns core reset: CORE_RESET_FLAG reads 1",
+                         real'(ack_ps - rise_ps) / 1000.0));
+      end
+      if (status[CORE_RESET_FLAG]) clear_reset_flag();
+    end
+    drain();
+  endtask
+
   // EXTREMES
   function automatic logic [WORD_WIDTH-1:0] shaped_word(logic [WORD_WIDTH-1:0] bits, int kind);
     /*verilator no_inline_task*/
@@ -2324,6 +2451,14 @@
   end
 
   initial begin
+    wait (run_started);
+    if (test_name == "reset_flag") begin
+      test_reset_flag();
+      -> run_done;
+    end
+  end
+
+  initial begin
     #0;
     if (test_name inside {"capture", "stride_capture", "stride_long", "stride_reset"}) watchdog_ns = 600000.0;
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
@@ -2338,7 +2473,7 @@
 
     test_known = test_name inside {"workload", "bubbles", "commit", "core_reset", "reset_commit",
                                    "reset_capture", "capture", "extremes", "stride_capture", "stride_long",
-                                   "stride_reset"};
+                                   "stride_reset", "reset_flag"};
     run_started = 1'b1;
     if (test_known) @(run_done);
     else report($sformatf("unknown test %s", test_name));
