diff -ru a/rtl/ffe_handshake.sv b/rtl/ffe_handshake.sv
--- a/rtl/ffe_handshake.sv
+++ b/rtl/ffe_handshake.sv
@@ -18,9 +18,12 @@
 
   // REQUESTING SIDE
   // The request rises only while the acknowledge is seen low, and stays high through a
-  // reset of the responding side, which then answers it in its first cycle out of reset.
-  // An acknowledge seen together with that reset is not accepted, because the reset may
-  // have undone the operation, and the request is answered again after the reset.
+  // reset of the responding side, which answers it after the reset. It rises a cycle
+  // after the operation is wanted, or up to three while the previous handshake returns
+  // to zero, and then crosses two flops, so one wanted just before the responding side
+  // leaves reset can arrive a few cycles after it. An acknowledge seen together with
+  // that reset is not accepted, because the reset may have undone the operation, and
+  // the request is answered again after the reset.
   ffe_sync u_ack_sync (
     .clk      (request_clk),
     .async_in (ack_q),
diff -ru a/rtl/moldavite_ffe.sv b/rtl/moldavite_ffe.sv
--- a/rtl/moldavite_ffe.sv
+++ b/rtl/moldavite_ffe.sv
@@ -26,6 +26,7 @@
   localparam int NUM_RAMS  = 5;
   localparam int RAM_WIDTH = 128;
   localparam int TOP_CHAIN = NUM_TILES * TILE_CHAINS;  // first chain of the top's own flops
+  localparam int CLEAR_HOLD_OFF = 24;                  // core cycles, see CORE RESET FLAG
 
   logic core_rst_n;
   logic cfg_rst_sync_n;
@@ -62,7 +63,8 @@
   logic                                clear_request;
   logic                                clear_done;
   logic                                clear_take;
-  logic                                clear_armed;       // a clear request seen low since the core reset
+  logic                                clear_armed;       // a clear that arrives now clears the flag
+  logic [4:0]                          clear_wait;        // core cycles out of reset, up to the hold-off
   logic                                read_request;
   logic                                read_done;
   logic                                read_requested;
@@ -386,9 +388,12 @@
 
   // CORE RESET FLAG
   // Set by every core reset and cleared only by a completed CLEAR_RESET_FLAG, so it is
-  // kept in the core domain and the control reset does not reach it. A clear request that
-  // is still raised when a core reset ends was written before that reset, so it is
-  // acknowledged without clearing, and the flag keeps reporting the reset.
+  // kept in the core domain and the control reset does not reach it. A clear that
+  // arrives in the first CLEAR_HOLD_OFF cycles out of reset completes without clearing.
+  // At the port clocks, a clear acknowledged before rst_n rose arrives by the 17th cycle
+  // (up to three cfg_clk cycles for the request register and three core cycles for its
+  // synchronizer). One acknowledged 25 ns after rst_n rose, or written after STATUS
+  // showed CORE_IN_RESET at 1 and then 0, arrives from the 26th.
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       core_reset_flag <= 1'b1;
@@ -399,8 +404,16 @@
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
+      clear_wait <= '0;
+    end else if (!clear_armed) begin
+      clear_wait <= clear_wait + 5'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
       clear_armed <= 1'b0;
-    end else if (!clear_take) begin
+    end else if (clear_wait == 5'(CLEAR_HOLD_OFF - 1)) begin
       clear_armed <= 1'b1;
     end
   end
@@ -439,8 +452,9 @@
 
   // CROSSINGS
   // Commit, capture start and flag clear are acknowledged at the edge that carries them
-  // out. A read is acknowledged when its word loads the holding register. Requests
-  // written during a core reset are answered in the first core cycle after it.
+  // out. A read is acknowledged when its word loads the holding register. A request
+  // acknowledged on the control port four cfg_clk cycles or more before rst_n rises is
+  // answered in the first core cycle after the reset, and a later one a few cycles after.
   ffe_handshake u_commit_handshake (
     .request_clk      (cfg_clk),
     .request_rst_n    (cfg_rst_sync_n),
