diff -ru a/rtl/ffe_capture.sv b/rtl/ffe_capture.sv
--- a/rtl/ffe_capture.sv
+++ b/rtl/ffe_capture.sv
@@ -11,6 +11,7 @@
   input  logic                                rst_n,
   input  logic                                scan_en,
   input  logic                                start,             // capture request taken
+  input  logic [7:0]                          stride,            // held while a start is pending
   input  logic                                in_valid,
   input  logic                                mul_valid,
   input  logic                                t1_valid,
@@ -41,11 +42,18 @@
   logic                      start_t1;
   logic                      start_t2;
   logic                      start_dec;
-  logic                      sample_active;
+  logic                      sample_running;
+  logic                      sample_active;     // next valid word is a record
   logic                      sample_write;
+  logic                      sample_last;
+  logic [7:0]                sample_stride;
+  logic [7:0]                sample_skip;
   logic [RAM_ADDR_WIDTH-1:0] sample_count;
   logic [RAM_ADDR_WIDTH-1:0] sample_address;
-  logic                      decision_active;
+  logic                      record_mul;        // the word in the slot is a record
+  logic                      record_t1;
+  logic                      record_t2;
+  logic                      decision_active;   // the word in the dec slot is a record
   logic                      decision_write;
   logic [RAM_ADDR_WIDTH-1:0] decision_count;
   logic [RAM_ADDR_WIDTH-1:0] decision_address;
@@ -77,49 +85,85 @@
     end
   end
 
+  // TAKEN STRIDE
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sample_stride <= '0;
+    end else if (start) begin
+      sample_stride <= stride;
+    end
+  end
+
   // SAMPLE SIDE
-  // Counts the valid words in the in slot from the marker, at the mul edge.
+  // Counts the records in the in slot from the marker, at the mul edge. The active flag
+  // is decided one valid word ahead, so that the skip count stays off the SRAM write
+  // terms, which start the top's slowest paths.
   assign sample_write   = in_valid & (start_in | sample_active);
   assign sample_address = start_in ? '0 : sample_count;
+  assign sample_last    = sample_address == LAST_ADDRESS;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      sample_active <= 1'b0;
-      sample_count  <= '0;
+      sample_running <= 1'b0;
+      sample_active  <= 1'b0;
+      sample_skip    <= '0;
+      sample_count   <= '0;
     end else if (sample_write) begin
-      sample_active <= sample_address != LAST_ADDRESS;
-      sample_count  <= sample_address + 1'b1;
+      sample_running <= !sample_last;
+      sample_active  <= !sample_last && sample_stride == '0;
+      sample_skip    <= sample_stride;
+      sample_count   <= sample_address + 1'b1;
     end else if (start_in) begin
-      sample_active <= 1'b1;
-      sample_count  <= '0;
+      sample_running <= 1'b1;
+      sample_active  <= 1'b1;
+      sample_skip    <= '0;
+      sample_count   <= '0;
+    end else if (in_valid && sample_running) begin
+      sample_active  <= sample_skip == 8'd1;
+      sample_skip    <= sample_skip - 1'b1;
+    end
+  end
+
+  // RECORD FLAGS
+  // Each recorded word carries its flag along the pipeline, so the decision side writes
+  // exactly the words that the sample side wrote, whatever the stride.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      record_mul      <= 1'b0;
+      record_t1       <= 1'b0;
+      record_t2       <= 1'b0;
+      decision_active <= 1'b0;
+    end else begin
+      record_mul      <= sample_write;
+      record_t1       <= record_mul;
+      record_t2       <= record_t1;
+      decision_active <= record_t2;
     end
   end
 
   // DECISION SIDE
-  // Counts the valid words in the dec slot from the marker, at the out edge.
+  // Counts the records in the dec slot from the marker, at the out edge.
   assign decision_write   = dec_valid & (start_dec | decision_active);
   assign decision_address = start_dec ? '0 : decision_count;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      decision_active <= 1'b0;
-      decision_count  <= '0;
+      decision_count <= '0;
     end else if (decision_write) begin
-      decision_active <= decision_address != LAST_ADDRESS;
-      decision_count  <= decision_address + 1'b1;
+      decision_count <= decision_address + 1'b1;
     end else if (start_dec) begin
-      decision_active <= 1'b1;
-      decision_count  <= '0;
+      decision_count <= '0;
     end
   end
 
   // BUSY
-  // Falls at the edge that writes the last decision word into SRAM 3 and 4.
+  // Falls at the edge that writes the last decision record into SRAM 3 and 4.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       busy <= 1'b0;
     end else begin
-      busy <= start | start_in | start_mul | start_t1 | start_t2 | start_dec | decision_active | decision_write;
+      busy <= start | start_in | start_mul | start_t1 | start_t2 | start_dec | sample_running | record_mul | record_t1
+            | record_t2 | decision_active | decision_write;
     end
   end
 
diff -ru a/rtl/ffe_regs.sv b/rtl/ffe_regs.sv
--- a/rtl/ffe_regs.sv
+++ b/rtl/ffe_regs.sv
@@ -16,6 +16,7 @@
   output logic [NUM_LEVELS*OUT_WIDTH-1:0]     shadow_level,
   output logic [7:0]                          capture_read_address,
   output logic [2:0]                          capture_read_ram,
+  output logic [7:0]                          capture_stride,
   output logic                                core_in_reset,     // core reset seen here
   output logic                                commit_request,
   input  logic                                commit_done,
@@ -37,6 +38,7 @@
   localparam logic [13:0] STATUS_WORD       = 14'h002;
   localparam logic [13:0] CAPTURE_READ_WORD = 14'h003;
   localparam logic [13:0] CAPTURE_DATA_WORD = 14'h004;
+  localparam logic [13:0] CAPTURE_STRIDE_WORD = 14'h008;
   localparam logic [13:0] COEFF_WORD        = 14'h040;
   localparam logic [13:0] THRESHOLD_WORD    = 14'h050;
   localparam logic [13:0] LEVEL_WORD        = 14'h054;
@@ -48,6 +50,8 @@
   logic         write_strobe;
   logic         shadow_hit;
   logic         capture_read_hit;
+  logic         capture_stride_hit;
+  (* keep *) logic [7:0] stride_read;
   logic         hold_off;
   logic         accept;
   logic [31:0]  read_value;
@@ -92,14 +96,17 @@
 
   // TRANSFER
   // The acknowledge follows the request by one cycle and lasts one cycle. Shadow writes
-  // wait while a commit is pending, and CAPTURE_READ writes while a read is pending.
+  // wait while a commit is pending, CAPTURE_READ writes while a read is pending, and
+  // CAPTURE_STRIDE writes while a capture start is pending.
   assign shadow_hit = (word >= COEFF_WORD     && word < COEFF_WORD + 14'(NUM_TAPS))
                    || (word >= THRESHOLD_WORD && word < THRESHOLD_WORD + 14'(NUM_THRESHOLDS))
                    || (word >= LEVEL_WORD     && word < LEVEL_WORD + 14'(NUM_LEVELS));
 
-  assign capture_read_hit = word == CAPTURE_READ_WORD;
+  assign capture_read_hit   = word == CAPTURE_READ_WORD;
+  assign capture_stride_hit = word == CAPTURE_STRIDE_WORD;
 
-  assign hold_off = cfg_write & ((shadow_hit & commit_pending) | (capture_read_hit & read_pending));
+  assign hold_off = cfg_write & ((shadow_hit & commit_pending) | (capture_read_hit & read_pending)
+                               | (capture_stride_hit & capture_pending));
   assign accept   = cfg_req & ~ack_q & ~hold_off;
 
   always_ff @(posedge clk) begin
@@ -148,11 +155,16 @@
     end
   end
 
+  // The stride's read data is kept as a net of its own and joins the register mux's
+  // output at the read data register, so that an ECO can add it to release 1.1's read
+  // path without rebuilding that path.
+  assign stride_read = (rst_n & accept & ~cfg_write & capture_stride_hit) ? capture_stride : '0;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_rdata <= '0;
     end else if (accept & ~cfg_write) begin
-      cfg_rdata <= read_value;
+      cfg_rdata <= read_value | 32'(stride_read);
     end else begin
       cfg_rdata <= '0;
     end
@@ -251,6 +263,15 @@
     end
   end
 
+  // CAPTURE STRIDE
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      capture_stride <= '0;
+    end else if (write_strobe & capture_stride_hit) begin
+      capture_stride <= cfg_wdata[7:0];
+    end
+  end
+
   // CAPTURE DATA
   // The core holds its holding register until the acknowledge is seen here.
   ffe_clock_gate u_data_gate (
diff -ru a/rtl/moldavite_ffe.sv b/rtl/moldavite_ffe.sv
--- a/rtl/moldavite_ffe.sv
+++ b/rtl/moldavite_ffe.sv
@@ -52,6 +52,7 @@
   logic [NUM_LEVELS*OUT_WIDTH-1:0]     shadow_level;
   logic [7:0]                          capture_read_address;
   logic [2:0]                          capture_read_ram;
+  logic [7:0]                          capture_stride;
   logic                                commit_request;
   logic                                commit_done;
   logic                                commit_take;
@@ -306,6 +307,7 @@
     .rst_n          (core_rst_n),
     .scan_en        (scan_en),
     .start          (capture_take),
+    .stride         (capture_stride),
     .in_valid       (in_valid),
     .mul_valid      (mul_valid),
     .t1_valid       (t1_valid),
@@ -419,6 +421,7 @@
     .shadow_level         (shadow_level),
     .capture_read_address (capture_read_address),
     .capture_read_ram     (capture_read_ram),
+    .capture_stride       (capture_stride),
     .core_in_reset        (core_in_reset),
     .commit_request       (commit_request),
     .commit_done          (commit_done),
