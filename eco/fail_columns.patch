diff --git a/rtl/lamphun_core.sv b/rtl/lamphun_core.sv
index 77a949b..eaa7380 100644
--- a/rtl/lamphun_core.sv
+++ b/rtl/lamphun_core.sv
@@ -138,6 +138,7 @@ module lamphun_core (
   logic        irq_record_end;
   logic        irq_erase_end;
   logic        irq_program_fail;
+  logic [5:0]  program_fail_columns;
   logic        irq_erase_fail;
   logic        record_enable;
   logic        ingest_enable;
@@ -408,6 +409,7 @@ module lamphun_core (
     .badmap_write_bad     (badmap_write_bad),
     .badmap_read_bad      (badmap_read_bad),
     .program_fails        (program_fails),
+    .program_fail_columns (program_fail_columns),
     .lost_pages           (lost_pages),
     .lost_frames          (lost_frames),
     .corrected            (corrected),
@@ -524,6 +526,7 @@ module lamphun_core (
     .irq_record_end        (irq_record_end),
     .irq_erase_end         (irq_erase_end),
     .irq_program_fail      (irq_program_fail),
+    .program_fail_columns  (program_fail_columns),
     .irq_erase_fail        (irq_erase_fail),
     .playing               (playing),
     .record_enable         (record_enable),
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 19adac1..7d0affc 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -44,6 +44,7 @@ module register_file (
   input  logic             badmap_read_bad,
   // Counters
   input  logic [15:0]      program_fails,
+  input  logic [5:0]       program_fail_columns,
   input  logic [15:0]      lost_pages,
   input  logic [15:0]      lost_frames,
   input  logic [15:0]      corrected,
@@ -81,6 +82,7 @@ module register_file (
   localparam logic [6:0] ADDR_UNRECOVERABLE  = 7'h10;
   localparam logic [6:0] ADDR_STRIPES_LO     = 7'h11;
   localparam logic [6:0] ADDR_STRIPES_HI     = 7'h12;
+  localparam logic [6:0] ADDR_FAIL_COLUMNS   = 7'h13;
   localparam logic [6:0] ADDR_REC_FIRST0     = 7'h18;
   localparam logic [6:0] ADDR_PB_BLOCK0      = 7'h20;
   localparam logic [6:0] ADDR_PB_STRIPES     = 7'h26;
@@ -100,6 +102,8 @@ module register_file (
   logic        badmap_column_legal;
   logic [7:0]  stripes_high_held;
   logic        recording_before;
+  logic [5:0]  fail_columns;
+  logic [2:0]  fail_latest;
 
   // Write checks
   assign command_single = (write_data & (write_data - 16'd1)) == 16'd0;
@@ -223,6 +227,29 @@ module register_file (
     end
   end
 
+  // Failed columns
+  // A failure of column c in the cycle of a write that clears bit c keeps
+  // the bit set, as in IRQ_STATUS. Of several columns failing together, the
+  // highest-numbered one is taken as the latest.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fail_columns <= 6'd0;
+      fail_latest <= 3'd0;
+    end else begin
+      if (write && address == ADDR_FAIL_COLUMNS) begin
+        fail_columns <= (fail_columns & ~write_data[5:0]) | program_fail_columns;
+      end else begin
+        fail_columns <= fail_columns | program_fail_columns;
+      end
+
+      for (int c = 0; c < 6; c++) begin
+        if (program_fail_columns[c]) begin
+          fail_latest <= 3'(c);
+        end
+      end
+    end
+  end
+
   // Read multiplexer
   always_comb begin
     read_data = 16'd0;
@@ -246,6 +273,7 @@ module register_file (
       ADDR_UNRECOVERABLE: read_data = unrecoverable;
       ADDR_STRIPES_LO: read_data = stripes[15:0];
       ADDR_STRIPES_HI: read_data = {8'd0, stripes_high_held};
+      ADDR_FAIL_COLUMNS: read_data = {5'd0, fail_latest, 2'd0, fail_columns};
       ADDR_REC_FIRST0 + 7'd0: read_data = {4'd0, rec_first[0]};
       ADDR_REC_FIRST0 + 7'd1: read_data = {4'd0, rec_first[1]};
       ADDR_REC_FIRST0 + 7'd2: read_data = {4'd0, rec_first[2]};
diff --git a/rtl/stripe_manager.sv b/rtl/stripe_manager.sv
index fe97829..f225e82 100644
--- a/rtl/stripe_manager.sv
+++ b/rtl/stripe_manager.sv
@@ -32,6 +32,7 @@ module stripe_manager (
   output logic              irq_record_end,
   output logic              irq_erase_end,
   output logic              irq_program_fail,
+  output logic [5:0]        program_fail_columns,
   output logic              irq_erase_fail,
   input  logic              playing,
 
@@ -1222,8 +1223,10 @@ module stripe_manager (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_program_fail <= 1'b0;
+      program_fail_columns <= 6'd0;
     end else begin
       irq_program_fail <= response_2 && (response_fail != 6'd0);
+      program_fail_columns <= response_2 ? response_fail : 6'd0;
     end
   end
 
