diff -ruN a/rtl/column_sequencer.sv b/rtl/column_sequencer.sv
--- a/rtl/column_sequencer.sv
+++ b/rtl/column_sequencer.sv
@@ -562,7 +562,24 @@
     end
   end
 
-  assign header = (COLUMN < 4) ? header_reg : 128'd0;
+  // Header read
+  // Column 5 reports H = Q / 0x0F, multiplying each byte by 0x96, so that
+  // its header votes with the data columns' copies.
+  if (COLUMN < 4) begin : g_data_read
+    assign header = header_reg;
+  end else if (COLUMN == 4) begin : g_p_read
+    assign header = 128'd0;
+  end else begin : g_q_read
+    for (genvar b = 0; b < 16; b++) begin : g_byte
+      logic [7:0][7:0] power;
+
+      assign power[0] = header_reg[8*b +: 8];
+      for (genvar i = 1; i < 8; i++) begin : g_power
+        assign power[i] = {power[i-1][6:0], 1'b0} ^ (power[i-1][7] ? 8'h1D : 8'h00);
+      end
+      assign header[8*b +: 8] = power[7] ^ power[4] ^ power[2] ^ power[1];
+    end
+  end
 
   // Sector check chain
   // A program turns the chain out as spare bytes 16 to 27. A read turns it
diff -ruN a/rtl/flash_bus.sv b/rtl/flash_bus.sv
--- a/rtl/flash_bus.sv
+++ b/rtl/flash_bus.sv
@@ -35,7 +35,7 @@
   output logic [17:0]         op_corrected,
   output logic [5:0]          op_header_ok,
   output logic [127:0]        op_read_header,
-  input  logic [3:0]          header_numbered,
+  input  logic [4:0]          header_numbered,
 
   // Column sequencers
   input  logic [5:0][7:0]     seq_tx_data,
@@ -49,6 +49,7 @@
   input  logic [17:0]         seq_corrected,
   input  logic [5:0]          seq_header_ok,
   input  logic [3:0][127:0]   seq_header,
+  input  logic [127:0]        seq_parity_header,
 
   // Flash pins
   output logic                flash_we_en,
@@ -187,23 +188,48 @@
   // Header agreement
   // A failed page may pass its header check with wrong fields. A data column
   // with the stripe number playback wants therefore passes only where
-  // another such column holds the same fields, or where no other such
-  // column passed, so that a stripe with three data columns lost still
-  // keeps its place. Columns with another number keep their check result,
-  // so that playback still sees them as another stripe.
+  // another copy with that number holds the same fields, or where it is the
+  // only such copy, so that a stripe with three data columns lost still
+  // keeps its place. Column 5's header, divided by 0x0F, is the fifth copy,
+  // so that a failed page meeting one good copy is still outvoted when two
+  // data columns are lost. Columns with another number keep their check
+  // result, so that playback still sees them as another stripe.
   logic [3:0][102:0] header_fields;
-  logic [3:0]        header_wanted;
-  logic [3:0]        header_agreed;
+  logic [102:0]      parity_fields;
+  logic [3:0]        parity_same;
+  logic [3:0]        parity_agrees;
+  logic              parity_wanted;
+  logic [4:0]        header_wanted;
+  logic [4:0]        header_agreed;
   logic              header_alone;
 
-  assign header_wanted = seq_header_ok[3:0] & header_numbered;
-  assign header_alone = (header_wanted & (header_wanted - 4'd1)) == 4'd0;
-
   always_comb begin
     for (int k = 0; k < 4; k++) begin
       header_fields[k] = {seq_header[k][103:100], seq_header[k][98:0]};
+      parity_same[k] = header_fields[k] == parity_fields;
+    end
+  end
+
+  assign parity_fields = {seq_parity_header[103:100], seq_parity_header[98:0]};
+
+  // Column 5's copy comes from across the core, so its compare is
+  // registered. Every header settles two or more core cycles before op_done,
+  // which the assertion below checks.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      parity_agrees <= 4'd0;
+      parity_wanted <= 1'b0;
+    end else begin
+      parity_agrees <= parity_same;
+      parity_wanted <= seq_header_ok[5] & header_numbered[4];
     end
-    header_agreed = header_alone ? header_wanted : 4'd0;
+  end
+
+  assign header_wanted = {parity_wanted, seq_header_ok[3:0] & header_numbered[3:0]};
+  assign header_alone = (header_wanted & (header_wanted - 5'd1)) == 5'd0;
+
+  always_comb begin
+    header_agreed = header_alone ? header_wanted : 5'd0;
     for (int j = 0; j < 4; j++) begin
       for (int k = j + 1; k < 4; k++) begin
         if (header_wanted[j] && header_wanted[k] && header_fields[j] == header_fields[k]) begin
@@ -211,10 +237,14 @@
           header_agreed[k] = 1'b1;
         end
       end
+      if (header_wanted[j] && parity_wanted && parity_agrees[j]) begin
+        header_agreed[j] = 1'b1;
+        header_agreed[4] = 1'b1;
+      end
     end
   end
 
-  assign op_header_ok = {seq_header_ok[5:4], seq_header_ok[3:0] & (header_agreed | ~header_numbered)};
+  assign op_header_ok = {seq_header_ok[5:4], seq_header_ok[3:0] & (header_agreed[3:0] | ~header_numbered[3:0])};
 
   always_comb begin
     if (op_header_ok[0]) begin
@@ -554,6 +584,14 @@
     end
   end
 
+  // Column 5's registered compare must equal the current one at every
+  // read's op_done.
+  always @(posedge clk) begin
+    if (op_done && kind == KIND_READ) begin
+      assert (parity_agrees == parity_same && parity_wanted == (seq_header_ok[5] & header_numbered[4]));
+    end
+  end
+
   // clk_flash must rise at the end of the core cycle with PHASE_LAST. The
   // check starts with the first edge after reset and holds in func only: in
   // shift and capture clk_flash is the slot-0 pulse, one in four clk edges,
diff -ruN a/rtl/lamphun_core.sv b/rtl/lamphun_core.sv
--- a/rtl/lamphun_core.sv
+++ b/rtl/lamphun_core.sv
@@ -235,7 +235,7 @@
   logic [17:0] op_corrected;
   logic [5:0]  op_header_ok;
   logic [127:0] op_read_header;
-  logic [3:0]  header_numbered;
+  logic [4:0]  header_numbered;
 
   // Flash bus and column sequencers
   logic [5:0][7:0] seq_tx_data;
@@ -279,7 +279,7 @@
   logic [9:0]  reconstructor_addr;
   logic        reconstructor_rvalid;
   logic [319:0] reconstructor_rdata;
-  logic [3:0][23:0] column_stripe;
+  logic [4:0][23:0] column_stripe;
   logic        play_word_valid;
   logic [31:0] play_word;
   logic        play_word_frame_start;
@@ -690,6 +690,7 @@
     .seq_corrected     (seq_corrected),
     .seq_header_ok     (seq_header_ok),
     .seq_header        (seq_header[3:0]),
+    .seq_parity_header (seq_header[5]),
     .flash_we_en       (flash_we_en),
     .flash_re_en       (flash_re_en),
     .fl_ce_n           (flash_ce_n),
@@ -741,10 +742,12 @@
   end
 
   // Playback
-  // Each data column's stripe number is the top of the header it read.
+  // Each data column's stripe number is the top of the header it read, and
+  // column 5's, in column_stripe[4], the top of its header divided by 0x0F.
   for (genvar k = 0; k < 4; k++) begin : g_column_stripe
     assign column_stripe[k] = seq_header[k][127:104];
   end
+  assign column_stripe[4] = seq_header[5][127:104];
 
   playback_reconstructor #(
     .RECON_LANES (RECON_LANES)
diff -ruN a/rtl/playback_navigator.sv b/rtl/playback_navigator.sv
--- a/rtl/playback_navigator.sv
+++ b/rtl/playback_navigator.sv
@@ -37,8 +37,8 @@
   input  logic [17:0]      op_corrected,
   input  logic [5:0]       op_header_ok,
   input  logic [127:0]     op_read_header,
-  input  logic [3:0][23:0] column_stripe,
-  output logic [3:0]       header_numbered,
+  input  logic [4:0][23:0] column_stripe,
+  output logic [4:0]       header_numbered,
 
   // Solver and port
   output logic             play_start,
@@ -156,10 +156,10 @@
   // Header scan
   // The engine reports the full header of the lowest data column whose
   // check passed. A column with the stripe number we want passes there only
-  // where another such column holds the same fields or it is the only one
-  // with that number. When the lowest column holds another stripe but a
-  // higher one holds the right one, we probe again with the right columns
-  // alone.
+  // where another copy with that number, in a data column or in column 5,
+  // holds the same fields, or where it is the only such copy. When the
+  // lowest column holds another stripe but a higher one holds the right
+  // one, we probe again with the right columns alone.
   logic [3:0]  candidates;
   logic [3:0]  found;
   logic [3:0]  reporter;
@@ -173,12 +173,12 @@
   assign expected_stripe = (state == PROBE_WAIT) ? stripe_next : stripe;
 
   always_comb begin
-    for (int k = 0; k < 4; k++) begin
+    for (int k = 0; k < 5; k++) begin
       header_numbered[k] = column_stripe[k] == expected_stripe;
     end
   end
 
-  assign matching = found & header_numbered;
+  assign matching = found & header_numbered[3:0];
 
   assign header_match = (reporter & matching) != 4'd0;
 
@@ -225,7 +225,7 @@
 
   assign op_valid = ((state == PROBE_ISSUE) && (scan_set != 4'd0)) || (state == READ_ISSUE) || (state == FETCH_ISSUE);
   assign op_kind = KIND_READ;
-  assign op_columns = (state == READ_ISSUE) ? ~erase_mask : {2'b00, scan_set};
+  assign op_columns = (state == READ_ISSUE) ? ~erase_mask : {~erase_mask[5], 1'b0, scan_set};
   assign op_slot = {6{stripe[0]}};
   assign op_col_addr = (state == READ_ISSUE) ? 12'd0 : SPARE_COLUMN;
   assign op_length = (state == READ_ISSUE) ? PAGE_LENGTH : HEADER_LENGTH;
diff -ruN a/rtl/playback_reconstructor.sv b/rtl/playback_reconstructor.sv
--- a/rtl/playback_reconstructor.sv
+++ b/rtl/playback_reconstructor.sv
@@ -40,8 +40,8 @@
   input  logic [17:0]      op_corrected,
   input  logic [5:0]       op_header_ok,
   input  logic [127:0]     op_read_header,
-  input  logic [3:0][23:0] column_stripe,
-  output logic [3:0]       header_numbered,
+  input  logic [4:0][23:0] column_stripe,
+  output logic [4:0]       header_numbered,
 
   // Buffer arbiter requester port
   output logic             buf_req,
