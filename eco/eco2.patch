diff -ruN a/rtl/clock_reset.sv b/rtl/clock_reset.sv
--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -29,9 +29,8 @@
   output logic       rst_engine_n,
   output logic       rst_flash_n,
   output logic       rst_ingest_n,
-  output logic       rst_ingest_core_n,
+  output logic       rst_ingest_fifo_n,
   output logic       rst_playback_n,
-  output logic       rst_playback_core_n,
   output logic       rst_spi_n,
   output logic       rst_spi_hold_n
 );
@@ -288,11 +287,14 @@
     .rst_n_out (rst_ingest_n)
   );
 
-  reset_sync u_sync_rst_ingest_core (
-    .clk       (clk_grp[3]),
-    .rst_n_in  (rst_n & ~soft_active[0]),
+  // The ingest FIFO and the deframer's output register keep their words
+  // through SOFT_RESET bit 0, so that the core still takes every frame that
+  // had its first word there.
+  reset_sync u_sync_rst_ingest_fifo (
+    .clk       (clk_ingest),
+    .rst_n_in  (rst_n),
     .bypass    (test_mode),
-    .rst_n_out (rst_ingest_core_n)
+    .rst_n_out (rst_ingest_fifo_n)
   );
 
   reset_sync u_sync_rst_playback (
@@ -302,13 +304,6 @@
     .rst_n_out (rst_playback_n)
   );
 
-  reset_sync u_sync_rst_playback_core (
-    .clk       (clk_grp[3]),
-    .rst_n_in  (rst_n & ~soft_active[1]),
-    .bypass    (test_mode),
-    .rst_n_out (rst_playback_core_n)
-  );
-
   // SPI resets
   // SCLK runs only during transfers, so a synchroniser could not release the
   // shift logic in time. spi_armed is set by the falling edge of spi_cs_n
diff -ruN a/rtl/flash_bus.sv b/rtl/flash_bus.sv
--- a/rtl/flash_bus.sv
+++ b/rtl/flash_bus.sv
@@ -16,6 +16,7 @@
   input  logic                rst_flash_n,
   input  logic [1:0]          flash_phase,
   input  logic                write_enable,
+  input  logic                test_mode,
 
   // Operation port
   input  logic                op_valid,
@@ -34,6 +35,7 @@
   output logic [17:0]         op_corrected,
   output logic [5:0]          op_header_ok,
   output logic [127:0]        op_read_header,
+  input  logic [3:0]          header_numbered,
 
   // Column sequencers
   input  logic [5:0][7:0]     seq_tx_data,
@@ -181,16 +183,47 @@
   // Results
   assign op_uncorrectable = seq_uncorrectable;
   assign op_corrected = seq_corrected;
-  assign op_header_ok = seq_header_ok;
+
+  // Header agreement
+  // A failed page may pass its header check with wrong fields. A data column
+  // with the stripe number playback wants therefore passes only where
+  // another such column holds the same fields, or where no other such
+  // column passed, so that a stripe with three data columns lost still
+  // keeps its place. Columns with another number keep their check result,
+  // so that playback still sees them as another stripe.
+  logic [3:0][102:0] header_fields;
+  logic [3:0]        header_wanted;
+  logic [3:0]        header_agreed;
+  logic              header_alone;
+
+  assign header_wanted = seq_header_ok[3:0] & header_numbered;
+  assign header_alone = (header_wanted & (header_wanted - 4'd1)) == 4'd0;
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      header_fields[k] = {seq_header[k][103:100], seq_header[k][98:0]};
+    end
+    header_agreed = header_alone ? header_wanted : 4'd0;
+    for (int j = 0; j < 4; j++) begin
+      for (int k = j + 1; k < 4; k++) begin
+        if (header_wanted[j] && header_wanted[k] && header_fields[j] == header_fields[k]) begin
+          header_agreed[j] = 1'b1;
+          header_agreed[k] = 1'b1;
+        end
+      end
+    end
+  end
+
+  assign op_header_ok = {seq_header_ok[5:4], seq_header_ok[3:0] & (header_agreed | ~header_numbered)};
 
   always_comb begin
-    if (seq_header_ok[0]) begin
+    if (op_header_ok[0]) begin
       op_read_header = seq_header[0];
-    end else if (seq_header_ok[1]) begin
+    end else if (op_header_ok[1]) begin
       op_read_header = seq_header[1];
-    end else if (seq_header_ok[2]) begin
+    end else if (op_header_ok[2]) begin
       op_read_header = seq_header[2];
-    end else if (seq_header_ok[3]) begin
+    end else if (op_header_ok[3]) begin
       op_read_header = seq_header[3];
     end else begin
       op_read_header = 128'd0;
@@ -522,9 +555,11 @@
   end
 
   // clk_flash must rise at the end of the core cycle with PHASE_LAST. The
-  // check starts with the first edge after reset.
+  // check starts with the first edge after reset and holds in func only: in
+  // shift and capture clk_flash is the slot-0 pulse, one in four clk edges,
+  // while flash_phase still counts modulo three.
   always @(posedge clk_flash) begin
-    if (ready || state != S_IDLE) begin
+    if (!test_mode && (ready || state != S_IDLE)) begin
       assert (flash_phase == PHASE_LAST);
     end
   end
diff -ruN a/rtl/ingest_deframer.sv b/rtl/ingest_deframer.sv
--- a/rtl/ingest_deframer.sv
+++ b/rtl/ingest_deframer.sv
@@ -2,14 +2,16 @@
 // Nibbles are taken from the pad flops on every in_clk edge with in_valid
 // high, most significant first, and shifted through a shift register that is
 // compared with the attached sync marker after each nibble, so the marker is
-// found at any nibble offset. The frame_words words after it are packed from
-// the same register and passed on with the first flagged. A frame is taken
-// only while recording is enabled, and one in progress is cut off when it
-// stops. frame_words is the length latched in the core as recording
-// starts, so it is static while frames are taken.
+// found at any nibble offset. We follow the frames on the stream at all
+// times, and pass on the frame_words words of a frame, the first flagged,
+// only if its marker came while recording was enabled; a frame taken is cut
+// off when recording stops. frame_words follows FRAME_LEN outside recordings
+// and is static during one, and the core holds this domain in reset while
+// it changes.
 module ingest_deframer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_output_n,
   input  logic [3:0]  in_data,
   input  logic        in_valid,
   input  logic        record_enable,
@@ -30,6 +32,7 @@
   logic [2:0]  nibble_count;
   logic [9:0]  words_left;
   logic        first_pending;
+  logic        frame_taken;
 
   // Pad flops
   always_ff @(posedge clk or negedge rst_n) begin
@@ -53,7 +56,7 @@
 
   assign shift_next = {shift, nibble};
 
-  // Marker search and word packing
+  // Marker search, frame following and word packing
   // The shift register is cleared at the end of a frame, and the marker's
   // top nibble is not zero, so a marker is only found in fresh nibbles.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -63,25 +66,23 @@
       nibble_count <= 3'd0;
       words_left <= 10'd0;
       first_pending <= 1'b0;
-      word_valid <= 1'b0;
+      frame_taken <= 1'b0;
     end else begin
-      word_valid <= 1'b0;
-
       if (nibble_valid) begin
         shift <= shift_next[27:0];
 
         if (!in_frame) begin
-          if (enabled && shift_next == SYNC_MARKER) begin
+          if (shift_next == SYNC_MARKER) begin
             in_frame <= 1'b1;
             nibble_count <= 3'd0;
             words_left <= frame_words;
             first_pending <= 1'b1;
+            frame_taken <= enabled;
           end
         end else begin
           nibble_count <= nibble_count + 3'd1;
 
           if (nibble_count == 3'd7) begin
-            word_valid <= 1'b1;
             first_pending <= 1'b0;
             words_left <= words_left - 10'd1;
 
@@ -93,13 +94,23 @@
         end
       end
 
-      if (in_frame && !enabled) begin
-        in_frame <= 1'b0;
-        shift <= 28'd0;
+      if (!enabled) begin
+        frame_taken <= 1'b0;
       end
     end
   end
 
+  // Output register
+  // Only the chip reset clears it, so that a word completed just before a
+  // reset of this domain still reaches the FIFO.
+  always_ff @(posedge clk or negedge rst_output_n) begin
+    if (!rst_output_n) begin
+      word_valid <= 1'b0;
+    end else begin
+      word_valid <= nibble_valid && in_frame && nibble_count == 3'd7 && frame_taken;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (nibble_valid && in_frame && nibble_count == 3'd7) begin
       word <= shift_next;
diff -ruN a/rtl/lamphun_core.sv b/rtl/lamphun_core.sv
--- a/rtl/lamphun_core.sv
+++ b/rtl/lamphun_core.sv
@@ -41,9 +41,8 @@
   logic        rst_engine_n;
   logic        rst_flash_n;
   logic        rst_ingest_n;
-  logic        rst_ingest_core_n;
+  logic        rst_ingest_fifo_n;
   logic        rst_playback_n;
-  logic        rst_playback_core_n;
   logic        rst_spi_n;
   logic        rst_spi_hold_n;
   logic [3:0]  soft_reset;
@@ -75,6 +74,7 @@
   logic        status_idle;
   logic [11:2] frame_len;
   logic [11:2] record_frame_len;
+  logic        frame_len_changing;
   logic        write_enable;
   logic        flash_write_enable;
   logic [11:0] rec_block;
@@ -235,6 +235,7 @@
   logic [17:0] op_corrected;
   logic [5:0]  op_header_ok;
   logic [127:0] op_read_header;
+  logic [3:0]  header_numbered;
 
   // Flash bus and column sequencers
   logic [5:0][7:0] seq_tx_data;
@@ -319,7 +320,9 @@
     end
   end
 
-  assign soft_reset_aligned = {soft_reset[3], flash_soft_reset, soft_reset[1:0]};
+  // A change of the deframer's frame length resets the ingest domain as well
+  assign soft_reset_aligned = {soft_reset[3], flash_soft_reset, soft_reset[1],
+                               soft_reset[0] | frame_len_changing};
 
   // Clocks, resets and test controls
   clock_reset u_clock_reset (
@@ -347,9 +350,8 @@
     .rst_engine_n        (rst_engine_n),
     .rst_flash_n         (rst_flash_n),
     .rst_ingest_n        (rst_ingest_n),
-    .rst_ingest_core_n   (rst_ingest_core_n),
+    .rst_ingest_fifo_n   (rst_ingest_fifo_n),
     .rst_playback_n      (rst_playback_n),
-    .rst_playback_core_n (rst_playback_core_n),
     .rst_spi_n           (rst_spi_n),
     .rst_spi_hold_n      (rst_spi_hold_n)
   );
@@ -397,6 +399,7 @@
     .soft_reset           (soft_reset),
     .frame_len            (frame_len),
     .record_frame_len     (record_frame_len),
+    .frame_len_changing   (frame_len_changing),
     .write_enable         (write_enable),
     .rec_block            (rec_block),
     .erase_first          (erase_first),
@@ -431,6 +434,7 @@
   ingest_deframer u_ingest_deframer (
     .clk           (clk_ingest),
     .rst_n         (rst_ingest_n),
+    .rst_output_n  (rst_ingest_fifo_n),
     .in_data       (in_data),
     .in_valid      (in_valid),
     .record_enable (ingest_enable),
@@ -442,12 +446,12 @@
 
   ingest_fifo u_ingest_fifo (
     .clk_ingest    (clk_ingest),
-    .rst_ingest_n  (rst_ingest_n),
+    .rst_ingest_n  (rst_ingest_fifo_n),
     .push          (deframer_valid),
     .push_word     (deframer_word),
     .push_first    (deframer_first),
     .clk_core      (clk_grp[3]),
-    .rst_core_n    (rst_ingest_core_n),
+    .rst_core_n    (rst_core_n),
     .record_enable (record_enable),
     .word_valid    (ingest_valid),
     .word_ready    (ingest_ready),
@@ -657,6 +661,7 @@
     .rst_flash_n       (rst_flash_n),
     .flash_phase       (flash_phase),
     .write_enable      (flash_write_enable),
+    .test_mode         (test_mode),
     .op_valid          (op_valid),
     .op_ready          (op_ready),
     .op_kind           (op_kind),
@@ -673,6 +678,7 @@
     .op_corrected      (op_corrected),
     .op_header_ok      (op_header_ok),
     .op_read_header    (op_read_header),
+    .header_numbered   (header_numbered),
     .seq_tx_data       (seq_tx_data),
     .seq_tx_valid      (seq_tx_valid),
     .tx_take           (tx_take),
@@ -773,6 +779,7 @@
     .op_header_ok     (op_header_ok),
     .op_read_header   (op_read_header),
     .column_stripe    (column_stripe),
+    .header_numbered  (header_numbered),
     .buf_req          (reconstructor_req),
     .buf_gnt          (reconstructor_gnt),
     .buf_addr         (reconstructor_addr),
@@ -787,7 +794,7 @@
 
   playback_port u_playback_port (
     .clk_core       (clk_grp[3]),
-    .rst_core_n     (rst_playback_core_n),
+    .rst_core_n     (rst_core_n),
     .clk_playback   (clk_playback),
     .rst_playback_n (rst_playback_n),
     .word_valid       (play_word_valid),
diff -ruN a/rtl/playback_navigator.sv b/rtl/playback_navigator.sv
--- a/rtl/playback_navigator.sv
+++ b/rtl/playback_navigator.sv
@@ -38,6 +38,7 @@
   input  logic [5:0]       op_header_ok,
   input  logic [127:0]     op_read_header,
   input  logic [3:0][23:0] column_stripe,
+  output logic [3:0]       header_numbered,
 
   // Solver and port
   output logic             play_start,
@@ -154,8 +155,11 @@
 
   // Header scan
   // The engine reports the full header of the lowest data column whose
-  // check passed. When that column holds another stripe but a higher one
-  // holds the right one, we probe again with the right columns alone.
+  // check passed. A column with the stripe number we want passes there only
+  // where another such column holds the same fields or it is the only one
+  // with that number. When the lowest column holds another stripe but a
+  // higher one holds the right one, we probe again with the right columns
+  // alone.
   logic [3:0]  candidates;
   logic [3:0]  found;
   logic [3:0]  reporter;
@@ -170,10 +174,12 @@
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      matching[k] = found[k] && (column_stripe[k] == expected_stripe);
+      header_numbered[k] = column_stripe[k] == expected_stripe;
     end
   end
 
+  assign matching = found & header_numbered;
+
   assign header_match = (reporter & matching) != 4'd0;
 
   // Erasure pattern
diff -ruN a/rtl/playback_port.sv b/rtl/playback_port.sv
--- a/rtl/playback_port.sv
+++ b/rtl/playback_port.sv
@@ -3,8 +3,10 @@
 // side sends the marker 0x1ACFFC1D before a tagged word and then every word,
 // one nibble a cycle, most significant first. clk_playback is clk_core
 // divided by two, so the pointers cross between the sides without
-// synchronisers. After a reset of the port, words are dropped until the
-// next frame starts, so output always resumes with a whole frame.
+// synchronisers. Only the chip reset empties the FIFO. While the playback
+// domain is in reset the write side fills it and then waits, and afterwards
+// the read side drops words up to the next frame start, so only the rest of
+// the cut frame is lost and output resumes with a whole frame.
 module playback_port (
   input  logic        clk_core,
   input  logic        rst_core_n,
@@ -71,34 +73,62 @@
   logic        in_word;
   logic        load;
   logic        load_marker;
+  logic        seeking_frame;
+  logic        drop;
+  logic        advance;
 
   assign in_word = pb_valid && (nibble != 3'd7);
   assign load = !in_word && !empty;
   assign load_marker = fifo_frame_start[read_pointer[2:0]] && !marker_sent;
-  assign pb_data = shifter[31:28];
+  assign drop = seeking_frame && !load_marker;
+  assign advance = load && pb_clk_en;
   assign port_idle = empty && !pb_valid;
 
+  // Frame search after reset
+  // After a reset of the domain we drop the words up to the next frame start
+  // with pb_valid low, one a cycle. read_pointer and
+  // marker_sent keep their values through that reset, so a frame whose
+  // marker had begun loses its first word too. They wait for pb_clk_en,
+  // since the shifter already loads in the cycle the reset ends.
   always_ff @(posedge clk_playback or negedge rst_playback_n) begin
     if (!rst_playback_n) begin
+      seeking_frame <= 1'b1;
+    end else if (advance && load_marker) begin
+      seeking_frame <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk_playback or negedge rst_core_n) begin
+    if (!rst_core_n) begin
       read_pointer <= 4'd0;
       marker_sent <= 1'b0;
+    end else if (advance) begin
+      if (load_marker) begin
+        marker_sent <= 1'b1;
+      end else begin
+        marker_sent <= 1'b0;
+        read_pointer <= read_pointer + 4'd1;
+      end
+    end
+  end
+
+  // Nibble output
+  // Dropped words never enter the shifter, which keeps the data pins low
+  // while pb_valid is.
+  assign pb_data = shifter[31:28];
+
+  always_ff @(posedge clk_playback or negedge rst_playback_n) begin
+    if (!rst_playback_n) begin
       shifter <= 32'd0;
       nibble <= 3'd0;
       pb_valid <= 1'b0;
       pb_clk_en <= 1'b0;
     end else begin
       pb_clk_en <= 1'b1;
-      pb_valid <= in_word || !empty;
-      if (load) begin
+      pb_valid <= in_word || (!empty && !drop && pb_clk_en);
+      if (load && !drop) begin
         nibble <= 3'd0;
-        if (load_marker) begin
-          shifter <= SYNC_MARKER;
-          marker_sent <= 1'b1;
-        end else begin
-          shifter <= fifo_word[read_pointer[2:0]];
-          marker_sent <= 1'b0;
-          read_pointer <= read_pointer + 4'd1;
-        end
+        shifter <= load_marker ? SYNC_MARKER : fifo_word[read_pointer[2:0]];
       end else begin
         shifter <= {shifter[27:0], 4'd0};
         nibble <= nibble + 3'd1;
diff -ruN a/rtl/playback_reconstructor.sv b/rtl/playback_reconstructor.sv
--- a/rtl/playback_reconstructor.sv
+++ b/rtl/playback_reconstructor.sv
@@ -41,6 +41,7 @@
   input  logic [5:0]       op_header_ok,
   input  logic [127:0]     op_read_header,
   input  logic [3:0][23:0] column_stripe,
+  output logic [3:0]       header_numbered,
 
   // Buffer arbiter requester port
   output logic             buf_req,
@@ -169,6 +170,7 @@
     .op_header_ok      (op_header_ok),
     .op_read_header    (op_read_header),
     .column_stripe     (column_stripe),
+    .header_numbered   (header_numbered),
     .play_start        (play_start),
     .stopping          (stopping),
     .frame_closed      (frame_closed),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -3,7 +3,8 @@
 // pulses, and status and counters come in from the units. IRQ_STATUS bits
 // are set by unit events and cleared by writing 1, and an event in the cycle
 // of the clearing write keeps its bit set. The frame length of a recording
-// is latched as it starts, so a later FRAME_LEN write waits for the next.
+// is latched as it starts, so a later FRAME_LEN write waits for the next;
+// outside recordings the latched length follows FRAME_LEN for the deframer.
 module register_file (
   input  logic             clk,
   input  logic             rst_n,
@@ -30,6 +31,7 @@
   output logic [3:0]       soft_reset,
   output logic [11:2]      frame_len,
   output logic [11:2]      record_frame_len,
+  output logic             frame_len_changing,
   output logic             write_enable,
   output logic [11:0]      rec_block,
   output logic [11:0]      erase_first,
@@ -190,15 +192,20 @@
   assign soft_reset = {spi_soft_reset, soft_reset_held};
 
   // Recording frame length and stripe count
+  // The deframer loads record_frame_len on any in_clk edge, so we hold the
+  // ingest domain in reset from the cycle before it takes a new FRAME_LEN to
+  // the cycle after. That happens only outside recordings.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       recording_before <= 1'b0;
       record_frame_len <= 10'd255;
+      frame_len_changing <= 1'b0;
       stripes_high_held <= 8'd0;
     end else begin
       recording_before <= recording;
+      frame_len_changing <= !recording && record_frame_len != frame_len;
 
-      if (recording && !recording_before) begin
+      if ((recording && !recording_before) || frame_len_changing) begin
         record_frame_len <= frame_len;
       end
 
diff -ruN a/rtl/stripe_encoder.sv b/rtl/stripe_encoder.sv
--- a/rtl/stripe_encoder.sv
+++ b/rtl/stripe_encoder.sv
@@ -2,7 +2,8 @@
 // ingest FIFO (padding goes at a word a cycle), write it into its data column's page-buffer slot and fold it
 // into the open stripe's P and Q accumulators by read, multiply and write over
 // four stages. Short frames are padded with zero words to FRAME_LEN, and so
-// is a frame cut by the FIFO or by a reset of the ingest domain, at once.
+// is a frame cut by the FIFO, at once, or by a reset of the ingest domain,
+// once the FIFO has handed over the words written before the reset.
 // When recording stops the frame in progress is padded, the valid word count
 // is reported and every later share that the stripe manager hands us is
 // padded.
@@ -128,6 +129,8 @@
   logic        take_word;
   logic        cut_entry;
   logic        frame_cut;
+  logic [2:0]  reset_wait;
+  logic        reset_drained;
   logic        pad_word;
   logic        discard_word;
   logic        issue;
@@ -167,11 +170,29 @@
   assign stop_request = !record_enable && record_enable_seen;
   assign stop_pads_frame = stop_request && recording && (frame_count != 10'd0) && !(issue && frame_ends);
 
-  // A cut entry or a reset of the ingest domain pads the frame in progress
-  // at once. Waiting for the next frame's first word instead would pad while
-  // that frame fills the FIFO, and cut it in turn.
-  assign frame_cut = (cut_entry || ingest_reset) && recording && (frame_count != 10'd0)
+  // A cut entry pads the frame in progress at once, and a reset of the
+  // ingest domain does so once the FIFO is empty. Waiting for the next
+  // frame's first word instead would pad while that frame fills the FIFO,
+  // and cut it in turn.
+  assign frame_cut = (cut_entry || reset_drained) && recording && (frame_count != 10'd0)
                      && !(issue && frame_ends);
+
+  // Ingest reset
+  // The reset keeps the FIFO's words, and the last of them crosses within
+  // five core cycles of the reset (one in_clk period for the deframer's
+  // output register, the pointer synchroniser and the read), so we count
+  // seven before we take an empty FIFO for the end of the cut frame.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_wait <= 3'd0;
+    end else if (!ingest_reset) begin
+      reset_wait <= 3'd0;
+    end else if (reset_wait != 3'd7) begin
+      reset_wait <= reset_wait + 3'd1;
+    end
+  end
+
+  assign reset_drained = ingest_reset && (reset_wait == 3'd7) && !word_valid;
   assign pipeline_empty = !stage1_valid && !stage2_valid && !stage3_valid && !stage4_valid;
   assign stop_now = stopping && !frame_padding && (frame_count == 10'd0) && pipeline_empty;
 
diff -ruN a/rtl/stripe_manager.sv b/rtl/stripe_manager.sv
--- a/rtl/stripe_manager.sv
+++ b/rtl/stripe_manager.sv
@@ -993,7 +993,6 @@
         op_slot <= {6{entry_stripe[fast_column][0][0]}};
         op_cache <= fast_pick;
         op_stripe <= send_stripe - 24'd1;
-        replay_last_filled <= last_filled[entry_stripe[fast_column][0][0]];
       end else if (program_load) begin
         op_valid <= 1'b1;
         op_class <= OP_PROGRAM;
@@ -1027,6 +1026,14 @@
         op_columns <= 6'h3F;
         op_cache <= 6'd0;
       end
+
+      // Fill order for a replay
+      // We take L of each stripe at its program load. A replay is only ever
+      // of the stripe sent last, and by the time its failing status returns
+      // the next stripe of the same parity may have overwritten last_filled.
+      if (program_load) begin
+        replay_last_filled <= last_filled[send_parity];
+      end
     end
   end
 
