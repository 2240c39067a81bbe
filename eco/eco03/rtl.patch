--- a/rtl/beat_aligner.sv
+++ b/rtl/beat_aligner.sv
@@ -5,7 +5,7 @@ module beat_aligner (
   input  logic         block_valid,
   input  logic [127:0] block_data,
   input  logic         block_last,
-  input  logic [18:0]  block_side,
+  input  logic [19:0]  block_side,
   output logic         block_pop,
 
   input  logic         keystream_arrival,
@@ -48,6 +48,8 @@ module beat_aligner (
   logic [9:0]   block_count;
   logic [4:0]   last_bytes;
   logic [3:0]   wait_cycles;
+  logic         icv_error;
+  logic [127:0] icv_marked;
   logic [3:0]   wait_count;
   logic [127:0] icv_rotated;
   logic         icv_held;
@@ -147,7 +149,7 @@ module beat_aligner (
   always_ff @(posedge clk) begin
     if ((state == STATE_HEADER) && block_valid) begin
       first_beat <= block_data;
-      {block_count, last_bytes, wait_cycles} <= block_side;
+      {icv_error, block_count, last_bytes, wait_cycles} <= block_side;
       for (int b = 0; b < 16; b++) begin
         icv_bytes[b] <= (5'(b) >= block_side[8:4]);
       end
@@ -157,10 +159,13 @@ module beat_aligner (
       previous_last <= (state == STATE_DATA) && block_last;
     end
     if (icv_valid && icv_ready) begin
-      icv_rotated <= 128'({icv, icv} >> (8 * last_bytes[3:0]));
+      icv_rotated <= 128'({icv_marked, icv_marked} >> (8 * last_bytes[3:0]));
     end
   end
 
+  // a frame marked for a wrong ICV leaves with bit 0 of the ICV's last octet inverted
+  assign icv_marked = {icv[127:1], icv[0] ^ icv_error};
+
   // beat forming: bytes 4 to 15 of the previous block, 0 to 3 of the block at the head, with ICV
   // bytes in place of those past the secure data; the SecTAG's PN and SCI are held as bytes 4 to 15
   logic [127:0] beat;
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -64,6 +64,7 @@ module core_regs (
   // fields of the stream table's control word, as in CTRL and STATE
   localparam int CONTROL_ENABLE = 0;
   localparam int CONTROL_PRBS = 1;
+  localparam int CONTROL_ICV_ERROR = 2;
   localparam int CONTROL_NEXT_READY = 4;
 
   typedef enum logic [2:0] {
@@ -107,6 +108,7 @@ module core_regs (
   // copies of the context unit's and the frame builder's state
   logic        remote_enable;
   logic        remote_prbs;
+  logic        remote_icv_error;
   logic        remote_next_ready;
   logic [7:0]  remote_header_length;
   logic [1:0]  remote_an;
@@ -278,6 +280,7 @@ module core_regs (
     if (remote_load) begin
       remote_enable <= table_read_control[CONTROL_ENABLE];
       remote_prbs <= table_read_control[CONTROL_PRBS];
+      remote_icv_error <= table_read_control[CONTROL_ICV_ERROR];
       remote_next_ready <= table_read_control[CONTROL_NEXT_READY];
       remote_header_length <= table_read_control[15:8];
       remote_an <= table_read_control[17:16];
@@ -288,7 +291,8 @@ module core_regs (
 
   // the AN is written only into a disabled stream that stays disabled
   always_comb begin
-    table_write_data = {46'd0, access_wdata[17:8], 6'd0, access_wdata[CONTROL_PRBS], access_wdata[CONTROL_ENABLE]};
+    table_write_data = {46'd0, access_wdata[17:8], 5'd0, access_wdata[CONTROL_ICV_ERROR], access_wdata[CONTROL_PRBS],
+                        access_wdata[CONTROL_ENABLE]};
     if (operation == OPERATION_THRESHOLD) begin
       table_write_data = {access_wdata, low_hold};
     end else if (remote_enable || access_wdata[CONTROL_ENABLE]) begin
@@ -322,7 +326,7 @@ module core_regs (
       endcase
     end else if (stream_space) begin
       case (stream_offset)
-        6'h00: local_read = {14'd0, remote_an, remote_header_length, 6'd0, remote_prbs, remote_enable};
+        6'h00: local_read = {14'd0, remote_an, remote_header_length, 5'd0, remote_icv_error, remote_prbs, remote_enable};
         6'h04: local_read = {27'd0, remote_next_ready, 2'd0, remote_an};
         6'h08, 6'h0C: local_read = remote_threshold;
         6'h10, 6'h14: local_read = remote_sci;
--- a/rtl/frame_builder.sv
+++ b/rtl/frame_builder.sv
@@ -47,9 +47,9 @@ module frame_builder
 
   localparam logic [1:0] KIND_DATA = 2'd2;
   localparam logic [1:0] KIND_LENGTH = 2'd3;
-  localparam int FRAME_BITS = 93;
-  localparam int BLOCK_BITS = 150;
-  localparam int ALIGN_BITS = 148;
+  localparam int FRAME_BITS = 94;
+  localparam int BLOCK_BITS = 151;
+  localparam int ALIGN_BITS = 149;
 
   // frame record from the injector
   // the record is registered on arrival without an enable because the injector is two bands north,
@@ -66,7 +66,7 @@ module frame_builder
   end
 
   always_ff @(posedge clk) begin
-    record <= {fi_frame.stream, fi_frame.an, fi_frame.pn[31:0], fi_frame.length, fi_frame.seed,
+    record <= {fi_frame.icv_error, fi_frame.stream, fi_frame.an, fi_frame.pn[31:0], fi_frame.length, fi_frame.seed,
                fi_frame.prbs, fi_frame.header_length};
   end
 
@@ -80,6 +80,7 @@ module frame_builder
   logic [13:0]           frame_length;
   logic [31:0]           frame_seed;
   logic                  frame_prbs;
+  logic                  frame_icv_error;
   logic [7:0]            frame_header_length;
 
   gated_flop_fifo #(.WIDTH(FRAME_BITS), .DEPTH(8)) u_frame_fifo (
@@ -94,7 +95,8 @@ module frame_builder
     .count()
   );
 
-  assign {frame_stream, frame_an, frame_pn, frame_length, frame_seed, frame_prbs, frame_header_length} = frame_head;
+  assign {frame_icv_error, frame_stream, frame_an, frame_pn, frame_length, frame_seed, frame_prbs, frame_header_length}
+    = frame_head;
   assign fi_pop = frame_take;
 
   // SCI table
@@ -171,7 +173,7 @@ module frame_builder
   logic [1:0]            former_kind;
   logic [127:0]          former_data;
   logic                  former_last;
-  logic [18:0]           former_side;
+  logic [19:0]           former_side;
   logic                  block_valid;
   logic [BLOCK_BITS-1:0] block_head;
   logic [2:0]            block_count;
@@ -179,7 +181,7 @@ module frame_builder
   logic [1:0]            block_kind;
   logic [127:0]          block_data;
   logic                  block_last;
-  logic [18:0]           block_side;
+  logic [19:0]           block_side;
 
   plaintext_former u_former (
     .clk(clk),
@@ -191,6 +193,7 @@ module frame_builder
     .frame_length(frame_length),
     .frame_seed(frame_seed),
     .frame_prbs(frame_prbs),
+    .frame_icv_error(frame_icv_error),
     .frame_header_length(frame_header_length),
     .frame_sci(frame_sci),
     .frame_take(frame_take),
@@ -211,14 +214,14 @@ module frame_builder
     .rst(rst),
     .scan_en(scan_en),
     .push(former_push),
-    .push_data({former_kind, former_data, former_last, former_side}),
+    .push_data({former_side[19], former_kind, former_data, former_last, former_side[18:0]}),
     .pop(block_take),
     .head_valid(block_valid),
     .head_data(block_head),
     .count(block_count)
   );
 
-  assign {block_kind, block_data, block_last, block_side} = block_head;
+  assign {block_side[19], block_kind, block_data, block_last, block_side[18:0]} = block_head;
 
   // keystream queue; a block that arrives at an empty queue while the XOR stage wants it is used at once
   logic         keystream_valid;
@@ -247,7 +250,7 @@ module frame_builder
   logic [1:0]   cipher_kind;
   logic [127:0] cipher_data;
   logic         cipher_last;
-  logic [18:0]  cipher_side;
+  logic [19:0]  cipher_side;
   logic         cipher_take;
   logic [127:0] masked_cipher;
   logic         align_full;
@@ -295,14 +298,14 @@ module frame_builder
   logic                  align_pop;
   logic [127:0]          align_data;
   logic                  align_last;
-  logic [18:0]           align_side;
+  logic [19:0]           align_side;
 
   gated_flop_fifo #(.WIDTH(ALIGN_BITS), .DEPTH(4)) u_align_fifo (
     .clk(clk),
     .rst(rst),
     .scan_en(scan_en),
     .push(cipher_take && (cipher_kind != KIND_LENGTH)),
-    .push_data({cipher_data, cipher_last && (cipher_kind == KIND_DATA), cipher_side}),
+    .push_data({cipher_side[19], cipher_data, cipher_last && (cipher_kind == KIND_DATA), cipher_side[18:0]}),
     .pop(align_pop),
     .head_valid(align_valid),
     .head_data(align_head),
@@ -310,7 +313,7 @@ module frame_builder
   );
 
   assign align_full = (align_count == 3'd4);
-  assign {align_data, align_last, align_side} = align_head;
+  assign {align_side[19], align_data, align_last, align_side[18:0]} = align_head;
 
   beat_aligner u_aligner (
     .clk(clk),
--- a/rtl/kasai_pkg.sv
+++ b/rtl/kasai_pkg.sv
@@ -6,6 +6,7 @@ package kasai_pkg;
 
   // one admitted frame, as it leaves the context unit
   typedef struct packed {
+    logic        icv_error;
     logic [3:0]  stream;
     logic [1:0]  an;
     logic [63:0] pn;
--- a/rtl/plaintext_former.sv
+++ b/rtl/plaintext_former.sv
@@ -9,6 +9,7 @@ module plaintext_former (
   input  logic [13:0]  frame_length,
   input  logic [31:0]  frame_seed,
   input  logic         frame_prbs,
+  input  logic         frame_icv_error,
   input  logic [7:0]   frame_header_length,
   input  logic [63:0]  frame_sci,
   output logic         frame_take,
@@ -23,7 +24,7 @@ module plaintext_former (
   output logic [1:0]   block_kind,
   output logic [127:0] block_data,
   output logic         block_last,
-  output logic [18:0]  block_side
+  output logic [19:0]  block_side
 );
 
   localparam logic [1:0] KIND_AAD0 = 2'd0;
@@ -80,6 +81,7 @@ module plaintext_former (
   logic [63:0] sci;
   logic [31:0] seed;
   logic        prbs;
+  logic        icv_error;
 
   // sizes of the frame
   logic [13:0] secure_length;
@@ -200,6 +202,7 @@ module plaintext_former (
       sci <= frame_sci;
       seed <= frame_seed;
       prbs <= frame_prbs;
+      icv_error <= frame_icv_error;
     end
     if (state == STATE_PREPARE) begin
       secure_length <= secure_length_next;
@@ -321,7 +324,7 @@ module plaintext_former (
     case (stage3_kind)
       KIND_AAD0: begin
         block_data = {template_current[127:32], 8'h88, 8'hE5, 6'b001011, an, short_length};
-        block_side = {block_count, last_block_bytes, wait_cycles};
+        block_side = {icv_error, block_count, last_block_bytes, wait_cycles};
       end
       KIND_AAD1: begin
         block_data = {pn, sci, 32'h0};
@@ -329,7 +332,7 @@ module plaintext_former (
       end
       KIND_DATA: begin
         block_data = data_block;
-        block_side = {3'b0, stage3_keep_mask};
+        block_side = {4'b0, stage3_keep_mask};
       end
       default: begin
         block_data = {64'd224, 47'd0, stage3_secure_length, 3'b000};
--- a/rtl/sa_context.sv
+++ b/rtl/sa_context.sv
@@ -78,6 +78,7 @@ module sa_context
   // stream table
   logic [STREAMS-1:0] enable;
   logic [STREAMS-1:0] prbs;
+  logic [STREAMS-1:0] icv_error;
   logic [STREAMS-1:0] next_ready;
   logic [7:0]         header_length [STREAMS];
   logic [1:0]         current_an [STREAMS];
@@ -87,6 +88,7 @@ module sa_context
   logic [STREAMS-1:0] threshold_update;
   logic [STREAMS-1:0] enable_next;
   logic [STREAMS-1:0] prbs_next;
+  logic [STREAMS-1:0] icv_error_next;
   logic [STREAMS-1:0] next_ready_next;
   logic [7:0]         header_length_next [STREAMS];
   logic [1:0]         current_an_next [STREAMS];
@@ -113,6 +115,7 @@ module sa_context
   logic [13:0] c1_length;
   logic [31:0] c1_seed;
   logic        c1_prbs;
+  logic        c1_icv_error;
   logic [7:0]  c1_header_length;
   logic [63:0] forward_pn;
 
@@ -231,6 +234,7 @@ module sa_context
     c1_length <= c0_length;
     c1_seed <= c0_seed;
     c1_prbs <= prbs[c0_stream];
+    c1_icv_error <= icv_error[c0_stream];
     c1_header_length <= header_length[c0_stream];
   end
 
@@ -325,6 +329,7 @@ module sa_context
     out_frame.length <= c1_length;
     out_frame.seed <= c1_seed;
     out_frame.prbs <= c1_prbs;
+    out_frame.icv_error <= c1_icv_error;
     out_frame.header_length <= c1_header_length;
   end
 
@@ -500,6 +505,7 @@ module sa_context
 
       enable_next[stream] = enable[stream];
       prbs_next[stream] = prbs[stream];
+      icv_error_next[stream] = icv_error[stream];
       header_length_next[stream] = header_length[stream];
       current_an_next[stream] = current_an[stream];
       next_ready_next[stream] = next_ready[stream];
@@ -516,6 +522,7 @@ module sa_context
       if (software & ~table_write_field) begin
         enable_next[stream] = table_write_data[0];
         prbs_next[stream] = table_write_data[1];
+        icv_error_next[stream] = table_write_data[2];
         header_length_next[stream] = table_write_data[15:8];
       end
       if (an_write) begin
@@ -530,6 +537,7 @@ module sa_context
     logic        threshold_clock;
     logic        enable_q;
     logic        prbs_q;
+    logic        icv_error_q;
     logic        next_ready_q;
     logic [7:0]  header_length_q;
     logic [1:0]  current_an_q;
@@ -553,12 +561,14 @@ module sa_context
       if (rst) begin
         enable_q <= 1'b0;
         prbs_q <= 1'b0;
+        icv_error_q <= 1'b0;
         header_length_q <= '0;
         current_an_q <= '0;
         next_ready_q <= 1'b0;
       end else begin
         enable_q <= enable_next[stream];
         prbs_q <= prbs_next[stream];
+        icv_error_q <= icv_error_next[stream];
         header_length_q <= header_length_next[stream];
         current_an_q <= current_an_next[stream];
         next_ready_q <= next_ready_next[stream];
@@ -575,6 +585,7 @@ module sa_context
 
     assign enable[stream] = enable_q;
     assign prbs[stream] = prbs_q;
+    assign icv_error[stream] = icv_error_q;
     assign next_ready[stream] = next_ready_q;
     assign header_length[stream] = header_length_q;
     assign current_an[stream] = current_an_q;
@@ -582,7 +593,8 @@ module sa_context
   end
 
   assign table_read_control = {14'd0, current_an[table_read_stream], header_length[table_read_stream], 3'd0,
-                               next_ready[table_read_stream], 2'd0, prbs[table_read_stream], enable[table_read_stream]};
+                               next_ready[table_read_stream], 1'd0, icv_error[table_read_stream],
+                               prbs[table_read_stream], enable[table_read_stream]};
   assign table_read_threshold = threshold[table_read_stream];
 
   // descriptor bits 31:18 are reserved, and the counts need only AN[0] of a J0 exit
