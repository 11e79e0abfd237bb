diff --git a/rtl/sth_compare.sv b/rtl/sth_compare.sv
index 0abbc7c..577893b 100644
--- a/rtl/sth_compare.sv
+++ b/rtl/sth_compare.sv
@@ -1,22 +1,41 @@
 module sth_compare (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_enable,
   input  logic        compare,
   input  logic [31:0] response,
   input  logic [31:0] expected,
   input  logic [31:0] mask,
   input  logic        clear,
   input  logic [5:0]  events,
+  input  logic        advance,
+  input  logic        apply,
+  input  logic [15:0] pattern,
   output logic [31:0] fail,
   output logic [5:0]  causes,
   output logic        sts_fail,
-  output logic        sts_error
+  output logic        sts_error,
+  output logic        first_held,
+  output logic [31:0] first_at,
+  output logic [31:0] first_miss
 );
 
   logic [31:0] miss;
   logic [31:0] fail_next;
   logic [5:0]  causes_next;
 
+  // position of the compared response
+  logic [15:0] position_pattern;
+  logic [15:0] position_shift;
+  logic [15:0] shift_next;
+  logic        position_last;
+  logic        position_load;
+  logic        position_clock;
+
+  // first-fail record
+  logic        take;
+  logic        record_clock;
+
   // a new fail or error wins over a clear in the same cycle
   assign miss = (response ^ expected) & ~mask & {32{compare}};
   assign fail_next = (fail & ~{32{clear}}) | miss;
@@ -36,4 +55,66 @@ module sth_compare (
     end
   end
 
+  // position
+  // every shift advances it when it reaches this stage, also when E or M were missing
+  assign shift_next = position_shift + 16'd1;
+  assign position_load = ~rst_n | apply | advance;
+
+  sth_icg u_position_gate (
+    .clk(clk),
+    .enable(position_load),
+    .test_enable(test_enable),
+    .gated_clk(position_clock)
+  );
+
+  always_ff @(posedge position_clock) begin
+    if (!rst_n) begin
+      position_pattern <= '0;
+      position_shift <= '0;
+    end else if (apply) begin
+      position_pattern <= '0;
+      position_shift <= '0;
+    end else if (position_last) begin
+      position_pattern <= &position_pattern ? position_pattern : position_pattern + 16'd1;
+      position_shift <= '0;
+    end else begin
+      position_shift <= shift_next;
+    end
+  end
+
+  // the last shift of a pattern is found a cycle ahead, since compares come at most every fourth cycle
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      position_last <= 1'b0;
+    end else begin
+      position_last <= shift_next == pattern;
+    end
+  end
+
+  // record held
+  // a clear empties the record before the compare of its own cycle is judged
+  assign take = (|miss) & (~first_held | clear);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      first_held <= 1'b0;
+    end else begin
+      first_held <= (first_held & ~clear) | (|miss);
+    end
+  end
+
+  // record fields
+  // no reset, because they are read only while the held flag is set
+  sth_icg u_record_gate (
+    .clk(clk),
+    .enable(take),
+    .test_enable(test_enable),
+    .gated_clk(record_clock)
+  );
+
+  always_ff @(posedge record_clock) begin
+    first_at <= {position_shift, position_pattern};
+    first_miss <= miss;
+  end
+
 endmodule
diff --git a/rtl/sth_tile.sv b/rtl/sth_tile.sv
index e391bcc..fcaa625 100644
--- a/rtl/sth_tile.sv
+++ b/rtl/sth_tile.sv
@@ -102,6 +102,9 @@ module sth_tile #(
   logic [15:0]  pattern;
   logic [7:0]   capture;
   logic [255:0] chain_mask;
+  logic         first_held;
+  logic [31:0]  first_at;
+  logic [31:0]  first_miss;
 
   sth_clk_mux u_strm_clock_mux (
     .clk_func(clk_strm),
@@ -314,16 +317,23 @@ module sth_tile #(
   sth_compare u_compare (
     .clk(strm_root),
     .rst_n(strm_reset_n),
+    .test_enable(scan_en),
     .compare(compare & expected_ready & mask_ready),
     .response(response),
     .expected(expected_head),
     .mask(mask_head),
     .clear(clear),
     .events(events),
+    .advance(compare),
+    .apply(apply),
+    .pattern(pattern),
     .fail(fail),
     .causes(causes),
     .sts_fail(sts_fail),
-    .sts_error(sts_error)
+    .sts_error(sts_error),
+    .first_held(first_held),
+    .first_at(first_at),
+    .first_miss(first_miss)
   );
 
   sth_tile_regs u_regs (
@@ -344,6 +354,9 @@ module sth_tile #(
     .apply(apply),
     .status({causes, loaded, sts_pending, sts_error, sts_fail}),
     .fail(fail),
+    .first_held(first_held),
+    .first_at(first_at),
+    .first_miss(first_miss),
     .clear(clear),
     .pattern(pattern),
     .capture(capture),
diff --git a/rtl/sth_tile_regs.sv b/rtl/sth_tile_regs.sv
index 887e02b..b74771d 100644
--- a/rtl/sth_tile_regs.sv
+++ b/rtl/sth_tile_regs.sv
@@ -16,6 +16,9 @@ module sth_tile_regs (
   input  logic         apply,
   input  logic [9:0]   status,
   input  logic [31:0]  fail,
+  input  logic         first_held,
+  input  logic [31:0]  first_at,
+  input  logic [31:0]  first_miss,
   output logic         clear,
   output logic [15:0]  pattern,
   output logic [7:0]   capture,
@@ -36,6 +39,8 @@ module sth_tile_regs (
   logic        hit_status;
   logic        hit_fail;
   logic        hit_clear;
+  logic        hit_first_at;
+  logic        hit_first_miss;
   logic        stream_access;
   logic        refuse;
   logic        setup;
@@ -48,6 +53,7 @@ module sth_tile_regs (
   logic        stream_up;
   logic [9:0]  status_seen;
   logic [31:0] fail_seen;
+  logic        first_seen;
 
   // gated clocks
   logic       write_accept;
@@ -75,7 +81,9 @@ module sth_tile_regs (
   assign hit_status = word == 6'd16;
   assign hit_fail = word == 6'd17;
   assign hit_clear = word == 6'd18;
-  assign stream_access = hit_status | hit_fail | hit_clear;
+  assign hit_first_at = word == 6'd19;
+  assign hit_first_miss = word == 6'd20;
+  assign stream_access = hit_status | hit_fail | hit_clear | hit_first_at | hit_first_miss;
   assign setup = apb_psel & ~apb_penable;
 
   // refusals
@@ -106,11 +114,21 @@ module sth_tile_regs (
     end
     if (hit_status) begin
       read_value[3:0] = status_seen[3:0];
+      read_value[4] = first_seen;
       read_value[13:8] = status_seen[9:4];
     end
     if (hit_fail) begin
       read_value = fail_seen;
     end
+
+    // The record crosses without a synchronizer. Its fields settle at least a clk_apb cycle before the
+    // synchronized held flag rises, and only that flag lets them into the read data.
+    if (hit_first_at && first_seen) begin
+      read_value = first_at;
+    end
+    if (hit_first_miss && first_seen) begin
+      read_value = first_miss;
+    end
   end
 
   // the response is decided at the edge that ends the setup phase
@@ -241,6 +259,13 @@ module sth_tile_regs (
     .q(fail_seen)
   );
 
+  sth_sync u_first_sync (
+    .clk(clk_apb),
+    .rst_n(rst_apb_n),
+    .d(first_held),
+    .q(first_seen)
+  );
+
   // clear handshake, stream side
   sth_sync u_request_sync (
     .clk(clk_strm),
