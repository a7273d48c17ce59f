--- a/rtl/dsb.sv
+++ b/rtl/dsb.sv
@@ -222,6 +222,7 @@
   logic [7:0][15:0]                write_enables;
   logic [7:0]                      write_last;
   logic [7:0][47:0]                write_mask;
+  logic [7:0]                      write_error;
   logic [7:0]                      write_commit;
   logic [7:0]                      write_grant;
   logic [7:0]                      reply_valid;
@@ -265,6 +266,7 @@
       .write_enables (write_enables[c]),
       .write_last    (write_last[c]),
       .write_mask    (write_mask[c]),
+      .write_error   (write_error[c]),
       .write_commit  (write_commit[c]),
       .write_grant   (write_grant[c]),
       .reply_valid   (reply_valid[c]),
@@ -512,6 +514,8 @@
   // buffer writes
   logic [TRACKER_DEPTH-1:0]  tracker_mask_clear;
   logic [WB_DEPTH-1:0]       entry_mask_clear;
+  logic [TRACKER_DEPTH-1:0]  tracker_poison;
+  logic [WB_DEPTH-1:0]       entry_poison;
   logic [1:0][3:0]           pair_write;
   logic [1:0][3:0][5:0]      pair_index;
   logic [1:0][3:0][127:0]    pair_data;
@@ -536,12 +540,15 @@
     .write_enables      (write_enables),
     .write_last         (write_last),
     .write_mask         (write_mask),
+    .write_error        (write_error),
     .write_commit       (write_commit),
     .write_grant        (write_grant),
     .tracker_alloc      (tracker_alloc),
     .entry_alloc        (entry_alloc),
     .tracker_mask_clear (tracker_mask_clear),
     .entry_mask_clear   (entry_mask_clear),
+    .tracker_poison     (tracker_poison),
+    .entry_poison       (entry_poison),
     .pair_write         (pair_write),
     .pair_index         (pair_index),
     .pair_data          (pair_data),
@@ -596,7 +603,7 @@
   logic         header_room;
   logic         data_room;
   logic         header_push;
-  logic [123:0] header_payload;
+  logic [124:0] header_payload;
   logic         data_push;
   logic [256:0] data_payload;
   logic         rsp_sent;
@@ -613,9 +620,11 @@
     .tracker_tag        (tracker_tag),
     .tracker_line       (tracker_line),
     .tracker_mask_clear (tracker_mask_clear),
+    .tracker_poison     (tracker_poison),
     .entry_ready        (entry_ready),
     .entry_line         (entry_line),
     .entry_mask_clear   (entry_mask_clear),
+    .entry_poison       (entry_poison),
     .read_enable        (read_enable),
     .read_index         (read_index),
     .snoop_read_data    (snoop_read_data),
--- a/rtl/dsb_buf_write.sv
+++ b/rtl/dsb_buf_write.sv
@@ -13,12 +13,15 @@
   input  logic [7:0][15:0]                write_enables,
   input  logic [7:0]                      write_last,
   input  logic [7:0][47:0]                write_mask,
+  input  logic [7:0]                      write_error,
   input  logic [7:0]                      write_commit,
   output logic [7:0]                      write_grant,
   input  logic [TRACKER_DEPTH-1:0]        tracker_alloc,
   input  logic [WB_DEPTH-1:0]             entry_alloc,
   output logic [TRACKER_DEPTH-1:0]        tracker_mask_clear,
   output logic [WB_DEPTH-1:0]             entry_mask_clear,
+  output logic [TRACKER_DEPTH-1:0]        tracker_poison,
+  output logic [WB_DEPTH-1:0]             entry_poison,
   output logic [1:0][3:0]                 pair_write,
   output logic [1:0][3:0][5:0]            pair_index,
   output logic [1:0][3:0][127:0]          pair_data,
@@ -147,6 +150,7 @@
   logic [7:0][127:0] source_data;
   logic [7:0][15:0]  source_enables;
   logic [7:0]        source_clear;
+  logic [7:0]        source_error;
 
   always_comb begin
     tracker_clear_lines = '0;
@@ -174,18 +178,24 @@
     logic [127:0] beat_data;
     logic [15:0]  beat_enables;
     logic         line_clear;
+    logic         beat_error;
 
     always_ff @(posedge source_clk) begin
       beat_data <= write_data[c];
       beat_enables <= write_enables[c];
       line_clear <= offered_clear[c];
+      beat_error <= write_error[c];
     end
 
     assign source_data[c] = beat_data;
     assign source_enables[c] = beat_enables;
     assign source_clear[c] = line_clear;
+    assign source_error[c] = beat_error;
   end
 
+  logic [1:0][5:0] mask_line_loaded;
+  logic [1:0]      mask_error_loaded;
+
   // write-data registers, each behind its own clock gate. the line index and the mask bits of
   // beats 0 to 2 are not copied but read from the winner's message registers a cycle after its
   // grant, which leaves them holding the granted write's values: a first reply beat loads its
@@ -239,20 +249,26 @@
     logic [5:0]  line;
     logic [63:0] bits;
     logic        first;
+    logic        error;
 
     always_comb begin
       line = 6'd0;
       bits = 64'd0;
       first = 1'b0;
+      error = 1'b0;
       for (int c = 0; c < 8; c++) begin
         if (pair_source[x][3][c]) begin
           line = line | write_line_index[c];
           bits = bits | {source_enables[c], write_mask[c]};
           first = first | source_clear[c];
+          error = error | source_error[c];
         end
       end
     end
 
+    assign mask_line_loaded[x] = line;
+    assign mask_error_loaded[x] = error;
+
     logic mask_clk;
     logic mask_enable;
 
@@ -280,4 +296,20 @@
     assign mask_enables[x] = mask_value | {64{mask_all}};
   end
 
+  // the data-error bit of a line is set as the mask write of a message that had it on any beat
+  // is loaded, and cleared at allocation
+  always_ff @(posedge clk) begin
+    if (!rst_n_sync) begin
+      tracker_poison <= '0;
+      entry_poison <= '0;
+    end else begin
+      for (int t = 0; t < TRACKER_DEPTH; t++) begin
+        tracker_poison[t] <= !tracker_alloc[t] && (tracker_poison[t] || (mask_due[0] && mask_error_loaded[0] && (mask_line_loaded[0] == 6'(t))));
+      end
+      for (int w = 0; w < WB_DEPTH; w++) begin
+        entry_poison[w] <= !entry_alloc[w] && (entry_poison[w] || (mask_due[1] && mask_error_loaded[1] && (mask_line_loaded[1] == 6'(w))));
+      end
+    end
+  end
+
 endmodule
--- a/rtl/dsb_cluster_in.sv
+++ b/rtl/dsb_cluster_in.sv
@@ -5,7 +5,7 @@
   input  logic                     clk,
   input  logic                     rst_n_sync,
   input  logic                     up_valid,
-  // the data-error bit (66) is not used by the frozen design, and bits 79:75 are reserved
+  // bits 79:75 are reserved
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [79:0]              up_hdr,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -29,6 +29,7 @@
   output logic [15:0]              write_enables,
   output logic                     write_last,
   output logic [47:0]              write_mask,
+  output logic                     write_error,
   output logic                     write_commit,
   input  logic                     write_grant,
   output logic                     reply_valid,
@@ -67,10 +68,10 @@
   logic                   consume;
   logic                   taken;
 
-  // pin capture, without the data-error bit
+  // pin capture
   always_ff @(posedge clk) begin
     capture_valid <= up_valid;
-    capture_entry <= {up_data, up_hdr[74:67], up_hdr[65:0]};
+    capture_entry <= {up_data, up_hdr[74:0]};
   end
 
   // two-entry skid behind the capture register
@@ -134,6 +135,7 @@
   logic [5:0]   head_index;
   logic [1:0]   head_beat;
   logic [15:0]  head_enables;
+  logic         head_error;
   logic         head_last;
   logic         head_second;
   logic [5:0]   head_second_index;
@@ -144,6 +146,7 @@
   assign head_index = head_control[dsb_pkg::UP_LINE_LSB +: dsb_pkg::INDEX_WIDTH];
   assign head_beat = head_control[dsb_pkg::UP_BEAT_LSB +: 2];
   assign head_enables = head[dsb_pkg::UP_ENABLES_LSB +: dsb_pkg::BEAT_BYTES];
+  assign head_error = head[dsb_pkg::UP_ERROR_BIT];
   assign head_last = head_control[dsb_pkg::UP_LAST_BIT];
   assign head_second = head_control[dsb_pkg::UP_SECOND_VALID_BIT];
   assign head_second_index = head_control[dsb_pkg::UP_SECOND_INDEX_LSB +: dsb_pkg::INDEX_WIDTH];
@@ -156,6 +159,7 @@
   logic        message_buffer;
   logic [5:0]  message_index;
   logic [47:0] message_mask;
+  logic        message_error;
   logic [1:0]  wb_state;
 
   // decode
@@ -217,6 +221,7 @@
   assign write_enables = head_enables;
   assign write_last = !first && (message_beat == 2'd3);
   assign write_mask = message_mask;
+  assign write_error = head_error || message_error;
 
   // writeback admission
   assign admit_request = head_valid && is_wb && (wb_state == WB_IDLE);
@@ -325,7 +330,7 @@
     end
   end
 
-  // byte enables of beats 0 to 2, joined by beat 3 at the mask write
+  // byte enables and data-error bits of beats 0 to 2, joined by beat 3 at the mask write
   always_ff @(posedge clk) begin
     if (head_valid && !unknown && (first || (message_beat != 2'd3))) begin
       case (write_beat)
@@ -333,6 +338,7 @@
         2'd1: message_mask[31:16] <= head_enables;
         default: message_mask[47:32] <= head_enables;
       endcase
+      message_error <= head_error || (!first && message_error);
     end
   end
 
--- a/rtl/dsb_pkg.sv
+++ b/rtl/dsb_pkg.sv
@@ -23,21 +23,22 @@
   // cluster request fields
   localparam int REQUEST_USED = 54;
 
-  // upstream header fields, as captured without the data-error bit
+  // upstream header fields, as captured
   localparam int UP_LINE_LSB = 2;
   localparam int UP_BEAT_LSB = 48;
   localparam int UP_ENABLES_LSB = 50;
-  localparam int UP_LAST_BIT = 66;
-  localparam int UP_SECOND_VALID_BIT = 67;
-  localparam int UP_SECOND_INDEX_LSB = 68;
-  localparam int UP_CAPTURED = 74;
+  localparam int UP_ERROR_BIT = 66;
+  localparam int UP_LAST_BIT = 67;
+  localparam int UP_SECOND_VALID_BIT = 68;
+  localparam int UP_SECOND_INDEX_LSB = 69;
+  localparam int UP_CAPTURED = 75;
   localparam logic [1:0] UP_RSP = 2'd0;
   localparam logic [1:0] UP_RSPD = 2'd1;
   localparam logic [1:0] UP_WB = 2'd2;
   localparam logic [1:0] UP_UNKNOWN = 2'd3;
 
   // host response header
-  localparam int RESPONSE_USED = 124;
+  localparam int RESPONSE_USED = 125;
   localparam logic [1:0] HOST_SRSP = 2'd0;
   localparam logic [1:0] HOST_SRSPD = 2'd1;
   localparam logic [1:0] HOST_HWB = 2'd2;
--- a/rtl/dsb_rsp_sched.sv
+++ b/rtl/dsb_rsp_sched.sv
@@ -9,9 +9,11 @@
   input  logic [TRACKER_DEPTH-1:0][11:0] tracker_tag,
   input  logic [TRACKER_DEPTH-1:0][45:0] tracker_line,
   input  logic [TRACKER_DEPTH-1:0]       tracker_mask_clear,
+  input  logic [TRACKER_DEPTH-1:0]       tracker_poison,
   input  logic [WB_DEPTH-1:0]            entry_ready,
   input  logic [WB_DEPTH-1:0][45:0]      entry_line,
   input  logic [WB_DEPTH-1:0]            entry_mask_clear,
+  input  logic [WB_DEPTH-1:0]            entry_poison,
   output logic [1:0]                     read_enable,
   output logic [5:0]                     read_index,
   input  logic [7:0][63:0]               snoop_read_data,
@@ -83,6 +85,7 @@
   logic [11:0] header_tag;
   logic [45:0] header_line;
   logic        header_mask_zero;
+  logic        header_poison;
   logic        header_buffer;
 
   // beats of the last line still held in the data macros' outputs
@@ -217,16 +220,23 @@
   // header fields of the picked entry
   logic [63:0]       tracker_clear_lines;
   logic [63:0]       entry_clear_lines;
+  logic [63:0]       tracker_poison_lines;
+  logic [63:0]       entry_poison_lines;
   logic [11:0]       pick_tag;
   logic [45:0]       pick_line;
   logic              pick_mask_clear;
+  logic              pick_poison;
 
   // the registered one-hot masks of the pick select the fields, with no index decode
   always_comb begin
     tracker_clear_lines = '0;
     entry_clear_lines = '0;
+    tracker_poison_lines = '0;
+    entry_poison_lines = '0;
     tracker_clear_lines[TRACKER_DEPTH-1:0] = tracker_mask_clear;
     entry_clear_lines[WB_DEPTH-1:0] = entry_mask_clear;
+    tracker_poison_lines[TRACKER_DEPTH-1:0] = tracker_poison;
+    entry_poison_lines[WB_DEPTH-1:0] = entry_poison;
     pick_tag = 12'd0;
     pick_line = '0;
     for (int t = 0; t < TRACKER_DEPTH; t++) begin
@@ -241,6 +251,7 @@
       end
     end
     pick_mask_clear = ((picked_tracker & tracker_clear_lines) != 64'd0) || ((picked_entry & entry_clear_lines) != 64'd0);
+    pick_poison = ((picked_tracker & tracker_poison_lines) != 64'd0) || ((picked_entry & entry_poison_lines) != 64'd0);
   end
 
   always_ff @(posedge clk) begin
@@ -249,6 +260,7 @@
       header_tag <= pick_tag;
       header_line <= pick_line;
       header_mask_zero <= !pick_data || pick_mask_clear;
+      header_poison <= pick_poison;
       header_buffer <= pick_wb;
     end
     if (go && pick_data) begin
@@ -277,7 +289,7 @@
 
   assign header_mask = header_mask_zero ? 64'd0 : (header_buffer ? wb_read_mask : snoop_read_mask);
   assign header_push = header_land;
-  assign header_payload = {header_mask, header_line, header_tag, header_opcode};
+  assign header_payload = {header_poison, header_mask, header_line, header_tag, header_opcode};
 
   assign beat_low = held_buffer ? wb_read_data[3:0] : snoop_read_data[3:0];
   assign beat_high = held_buffer ? wb_read_data[7:4] : snoop_read_data[7:4];
