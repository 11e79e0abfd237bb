diff --git a/rtl/sth_hub_regs.sv b/rtl/sth_hub_regs.sv
index 2e511b0..329af51 100644
--- a/rtl/sth_hub_regs.sv
+++ b/rtl/sth_hub_regs.sv
@@ -53,6 +53,9 @@ module sth_hub_regs (
   } access_state_t;
 
   access_state_t state;
+  logic          awake;
+  logic          start;
+  logic          live_q;
   logic          request_write;
   logic [11:0]   request_addr;
   logic [31:0]   request_data;
@@ -185,10 +188,15 @@ module sth_hub_regs (
   assign tile_pwdata = request_data;
 
   // access sequence
-  // an access starts on psel alone, without looking at penable, so that one which began while the
-  // apb reset was releasing still completes
+  // An access starts on psel alone, without looking at penable, so that one which began while the apb reset
+  // was releasing still completes. It starts a clk_apb edge after the reset, once the apply handshake's
+  // synchronizers show the stream side again, and the tiles are a cycle clear of their own reset.
+  assign start = (state == ST_IDLE) & apb_psel & awake;
+
   always_ff @(posedge clk_apb) begin
     if (!apb_rst_n) begin
+      awake <= 1'b0;
+      live_q <= 1'b0;
       state <= ST_IDLE;
       refused <= 1'b0;
       tile_psel <= '0;
@@ -197,9 +205,12 @@ module sth_hub_regs (
       pready_q <= 1'b0;
       pslverr_q <= 1'b0;
     end else begin
+      awake <= 1'b1;
+      // the wait states see the stream reset through this one flop, since strm_live asserts without a clock
+      live_q <= strm_live;
       case (state)
         ST_IDLE: begin
-          if (apb_psel) begin
+          if (start) begin
             state <= ST_DECODE;
           end
         end
@@ -229,15 +240,16 @@ module sth_hub_regs (
           end
         end
 
+        // a stream reset ends the wait, and the request stays pending until the table is loaded after it
         ST_APPLY_WAIT: begin
-          if (apply_armed) begin
+          if (apply_armed || !live_q) begin
             pready_q <= 1'b1;
             state <= ST_RESPOND;
           end
         end
 
         ST_CLEAR_START: begin
-          if (!strm_live) begin
+          if (!live_q) begin
             pslverr_q <= 1'b1;
             pready_q <= 1'b1;
             state <= ST_RESPOND;
@@ -248,7 +260,7 @@ module sth_hub_regs (
         end
 
         ST_CLEAR_WAIT: begin
-          if (!strm_live) begin
+          if (!live_q) begin
             clear_request <= 1'b0;
             pslverr_q <= 1'b1;
             pready_q <= 1'b1;
@@ -285,7 +297,7 @@ module sth_hub_regs (
   end
 
   // captured request, loaded as an access starts
-  assign request_load = ~apb_rst_n | ((state == ST_IDLE) & apb_psel);
+  assign request_load = ~apb_rst_n | start;
 
   sth_icg u_request_gate (
     .clk(clk_apb),
diff --git a/rtl/sth_seq.sv b/rtl/sth_seq.sv
index 63434b7..27652bc 100644
--- a/rtl/sth_seq.sv
+++ b/rtl/sth_seq.sv
@@ -86,6 +86,8 @@ module sth_seq #(
   // response tokens and responses to discard
   logic [7:0]       tokens;
   logic [7:0]       pour;
+  logic [7:0]       pour_left;
+  logic [7:0]       pour_load;
   logic [DROPS-1:0] drops;
   logic             late;
   logic             drop_one;
@@ -111,6 +113,20 @@ module sth_seq #(
   // responses that a drain discards in the same cycle are not counted again
   assign apply_error = apply & (stream_busy | vector_busy | (|in_flight) | (tokens[0] & ~drain_end));
 
+  // A drain end adds its tokens to the drops still being poured, since a second drain can end before the
+  // first has poured them all. The sum stays within eight: while the pour runs it loses one a cycle and the
+  // tokens gain at most one.
+  assign pour_left = {1'b0, pour[7:1]};
+
+  always_comb begin
+    pour_load = tokens | pour_left;
+    for (int i = 1; i < 8; i++) begin
+      for (int j = 1; j <= i; j++) begin
+        pour_load[i] = pour_load[i] | (pour_left[j-1] & tokens[i-j]);
+      end
+    end
+  end
+
   // slots, shifts and capture window
   always_ff @(posedge clk_strm) begin
     if (!rst_strm_n) begin
@@ -253,9 +269,9 @@ module sth_seq #(
       if (apply) begin
         pour <= '0;
       end else if (drain_end) begin
-        pour <= tokens;
+        pour <= pour_load;
       end else begin
-        pour <= {1'b0, pour[7:1]};
+        pour <= pour_left;
       end
 
       if (apply) begin
diff --git a/rtl/sth_tile.sv b/rtl/sth_tile.sv
index fcaa625..cb866da 100644
--- a/rtl/sth_tile.sv
+++ b/rtl/sth_tile.sv
@@ -49,6 +49,7 @@ module sth_tile #(
   logic strm_reset_n;
   logic shift_reset_n;
   logic apb_reset_n;
+  logic record_reset_n;
 
   // slot unit
   logic         unicast;
@@ -141,6 +142,14 @@ module sth_tile #(
     .rst_out_n(shift_reset_n)
   );
 
+  // the first-fail record's reads are refused from the moment rst_strm_n falls
+  sth_rst_sync u_record_reset_sync (
+    .clk(apb_root),
+    .rst_in_n(rst_strm_n),
+    .test_mode(test_mode),
+    .rst_out_n(record_reset_n)
+  );
+
   sth_rst_sync u_apb_reset_sync (
     .clk(apb_root),
     .rst_in_n(rst_apb_n),
@@ -349,6 +358,7 @@ module sth_tile #(
     .apb_pready(apb_pready),
     .apb_pslverr(apb_pslverr),
     .stream_reset_n(rst_strm_n),
+    .record_reset_n(record_reset_n),
     .clk_strm(strm_root),
     .rst_strm_n(strm_reset_n),
     .apply(apply),
diff --git a/rtl/sth_tile_regs.sv b/rtl/sth_tile_regs.sv
index b74771d..0314c9b 100644
--- a/rtl/sth_tile_regs.sv
+++ b/rtl/sth_tile_regs.sv
@@ -11,6 +11,7 @@ module sth_tile_regs (
   output logic         apb_pready,
   output logic         apb_pslverr,
   input  logic         stream_reset_n,
+  input  logic         record_reset_n,
   input  logic         clk_strm,
   input  logic         rst_strm_n,
   input  logic         apply,
@@ -42,6 +43,7 @@ module sth_tile_regs (
   logic        hit_first_at;
   logic        hit_first_miss;
   logic        stream_access;
+  logic        record_access;
   logic        refuse;
   logic        setup;
   logic [31:0] read_value;
@@ -83,12 +85,13 @@ module sth_tile_regs (
   assign hit_clear = word == 6'd18;
   assign hit_first_at = word == 6'd19;
   assign hit_first_miss = word == 6'd20;
-  assign stream_access = hit_status | hit_fail | hit_clear | hit_first_at | hit_first_miss;
+  assign stream_access = hit_status | hit_fail | hit_clear;
+  assign record_access = hit_first_at | hit_first_miss;
   assign setup = apb_psel & ~apb_penable;
 
   // refusals
   always_comb begin
-    refuse = ~(hit_pattern | hit_capture | hit_mask | stream_access);
+    refuse = ~(hit_pattern | hit_capture | hit_mask | stream_access | record_access);
     if (stream_access && !stream_up) begin
       refuse = 1'b1;
     end
@@ -153,7 +156,10 @@ module sth_tile_regs (
           clear_wait <= 1'b1;
           read_data <= '0;
         end else begin
+          // The record's reset view asserts without a clock, so error alone samples it, and the read data
+          // leave the port only without an error.
           ready <= 1'b1;
+          error <= record_access & ~record_reset_n;
           read_data <= apb_pwrite ? 32'd0 : read_value;
         end
       end
@@ -233,14 +239,16 @@ module sth_tile_regs (
   end
 
   // read OR bus: nothing driven unless selected
-  assign apb_prdata = read_data & {32{apb_psel}};
+  assign apb_prdata = read_data & {32{apb_psel & ~error}};
   assign apb_pready = ready & apb_psel & rst_apb_n;
   assign apb_pslverr = error & apb_psel;
 
   // stream-domain views on clk_apb
+  // The stream reset's view is not cleared by the apb reset, so that the first access after an apb reset
+  // is judged as the hub judged it. Its two stages match the hub's forwarding delay.
   sth_sync u_stream_reset_sync (
     .clk(clk_apb),
-    .rst_n(rst_apb_n),
+    .rst_n(1'b1),
     .d(stream_reset_n),
     .q(stream_up)
   );
diff --git a/tb/sth_hub_skew_tb.sv b/tb/sth_hub_skew_tb.sv
new file mode 100644
index 0000000..acbc887
--- /dev/null
+++ b/tb/sth_hub_skew_tb.sv
@@ -0,0 +1,19 @@
+`timescale 1ns/1ps
+
+// The hub bench with T3's APB reset synchronizer releasing one clk_apb edge after the hub's, as a first stage
+// that resolves late, or a reset that reaches that tile late, would leave it. The force reaches inside the
+// design, which the signed-off bench must not do, so this top stands beside it and runs test=apbreset on its own.
+module sth_hub_skew_tb;
+
+  sth_hub_tb bench ();
+
+  // The stage is forced rather than the tile's rst_apb_n pin, whose net is one with the hub's port. It keeps
+  // the forced 0 after the release until the edge after.
+  always @(posedge bench.rst_apb_n) begin
+    force bench.dut.u_tile3.u_apb_reset_sync.stage1 = 1'b0;
+    @(posedge bench.clk_apb);
+    #(3.0);
+    release bench.dut.u_tile3.u_apb_reset_sync.stage1;
+  end
+
+endmodule
diff --git a/tb/sth_hub_tb.sv b/tb/sth_hub_tb.sv
index 0b74ca6..255437a 100644
--- a/tb/sth_hub_tb.sv
+++ b/tb/sth_hub_tb.sv
@@ -317,6 +317,10 @@ module sth_hub_tb;
     return a < b ? a : b;
   endfunction
 
+  function automatic real max_time(real a, real b);
+    return a > b ? a : b;
+  endfunction
+
   function automatic longint apb_lag();
     return longint'($ceil(4.0 * APB_PERIOD / period)) + 4;
   endfunction
@@ -947,6 +951,7 @@ module sth_hub_tb;
     bit error;
     longint setup_edge;
     longint done_edge;
+    real done_time;
   } apb_access_t;
 
   apb_access_t apb_access;
@@ -1001,6 +1006,7 @@ module sth_hub_tb;
       fail($sformatf("APB response to %h unknown: %b %h", apb_access.address, apb_pslverr, apb_prdata));
     @(posedge clk_apb);
     apb_access.done_edge = edge_count;
+    apb_access.done_time = $realtime;
     @(negedge clk_apb);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -1140,6 +1146,25 @@ module sth_hub_tb;
       fail($sformatf("hub APPLY reads %h (PSLVERR %b), expected pending must %0d may %0d", value, error, must, may));
   endtask
 
+  function automatic void tile_status_bounds(int tile, longint first, longint last, output logic [31:0] must,
+                                             output logic [31:0] may);
+    must = '0;
+    may = '0;
+    must[0] = fail_flags[tile].must(first, last) != 0;
+    may[0] = fail_flags[tile].may(first, last) != 0;
+    must[1] = cause_flags[tile].must(first, last) != 0;
+    may[1] = cause_flags[tile].may(first, last) != 0;
+    must[2] = tile_pending(tile, first, last, 1);
+    may[2] = tile_pending(tile, first, last, 0);
+    must[3] = loaded_flags[tile].must(first, last) != 0;
+    may[3] = loaded_flags[tile].may(first, last) != 0;
+    // a record is held exactly while the fail vector is not zero
+    must[4] = must[0];
+    may[4] = may[0];
+    must[13:8] = cause_flags[tile].must(first, last);
+    may[13:8] = cause_flags[tile].may(first, last);
+  endfunction
+
   task automatic check_tile_status(int tile);
     logic [31:0] value;
     logic [31:0] must;
@@ -1147,24 +1172,8 @@ module sth_hub_tb;
     bit error;
     longint setup_edge;
     longint done_edge;
-    longint first;
     apb_transfer(0, tile_address(tile, TILE_STATUS), 0, value, error, setup_edge, done_edge);
-    first = setup_edge - apb_lag();
-    must = '0;
-    may = '0;
-    must[0] = fail_flags[tile].must(first, done_edge) != 0;
-    may[0] = fail_flags[tile].may(first, done_edge) != 0;
-    must[1] = cause_flags[tile].must(first, done_edge) != 0;
-    may[1] = cause_flags[tile].may(first, done_edge) != 0;
-    must[2] = tile_pending(tile, first, done_edge, 1);
-    may[2] = tile_pending(tile, first, done_edge, 0);
-    must[3] = loaded_flags[tile].must(first, done_edge) != 0;
-    may[3] = loaded_flags[tile].may(first, done_edge) != 0;
-    // a record is held exactly while the fail vector is not zero
-    must[4] = must[0];
-    may[4] = may[0];
-    must[13:8] = cause_flags[tile].must(first, done_edge);
-    may[13:8] = cause_flags[tile].may(first, done_edge);
+    tile_status_bounds(tile, setup_edge - apb_lag(), done_edge, must, may);
     if (error !== 1'b0)
       fail($sformatf("tile %0d STATUS read refused", tile));
     else if ((value & ~may) != 0 || (must & ~value) != 0)
@@ -1698,6 +1707,11 @@ module sth_hub_tb;
 
   task automatic stream_reset_fall();
     align_stream_change();
+    stream_reset_drop();
+  endtask
+
+  // callers that place the fall themselves keep it in the first half of a stream cycle
+  task automatic stream_reset_drop();
     rst_strm_n = 1'b0;
     reset_fall_edge = edge_count;
     on_stream_reset_fall(edge_count);
@@ -1933,6 +1947,23 @@ module sth_hub_tb;
       clear_tile(n);
     check_hub_status();
 
+    // A DRAIN with no payload follows a short DRAIN after its status slot, with no idle cycle and then with
+    // one, while the five responses that the short DRAIN left are still being dropped. They must all go, so
+    // that vector 8 of the next SCAN packet carries the response of its vector 0 and pending falls.
+    for (int idle = 0; idle < 2; idle++) begin
+      send_scan_unicast(32 * 9);
+      send_drain(32 * 3);
+      push_idle(idle);
+      send_drain(0);
+      send_scan_unicast(32 * 10);
+      send_drain(32 * 8);
+      final_status(status_word(4'b0000, 1, 0, 0, 0, 8'h00, 8'hFF, 0));
+      for (int n = 0; n < TILES; n++)
+        expect_tile_status(n, 32'h0000_2002, 32'h0000_3F07);
+      for (int n = 0; n < TILES; n++)
+        clear_tile(n);
+    end
+
     // back to broadcast with no stream reset in between
     setup = broadcast_setup(16, 4);
     apply_setup(setup);
@@ -2632,8 +2663,129 @@ module sth_hub_tb;
     final_status(expected);
   endtask
 
+  // tiles enabled again after a stream reset, each holding the fail of shift 1 of pattern 0
+  task automatic hold_record_again();
+    resync_clusters();
+    request_apply(0);
+    send_apply_packet();
+    wait_apply_done();
+    send_scan_broadcast(8, 32'h0000_0004, 1);
+    wait_quiet();
+    for (int n = 0; n < TILES; n++)
+      plan_record(n, 0, 1, 32'h0000_0004);
+    expect_records(8'h08);
+  endtask
+
+  // A read of T3 with rst_strm_n falling at a set time from the end of the hub's setup phase, held for 60 ns.
+  // The hub refuses STATUS by its own view at that edge. A record read is judged by the tile alone, whose view
+  // shows the reset at once. The tile takes the read at least one clk_apb edge after the hub does and at least
+  // one edge before the hub completes it, so only the falls in between may go either way.
+  task automatic read_reset_trial(logic [7:0] offset, real after);
+    logic [31:0] value;
+    bit error;
+    longint setup_edge;
+    longint done_edge;
+    real setup_end;
+    real fall_time;
+    real done_time;
+    bit must_refuse;
+    bit may_refuse;
+    string trial;
+
+    fork
+      apb_transfer(0, tile_address(3, offset), 0, value, error, setup_edge, done_edge);
+      begin
+        @(posedge apb_psel);
+        setup_end = $realtime + APB_PERIOD / 2.0;
+        #(APB_PERIOD / 2.0 + after);
+        fall_time = $realtime;
+        stream_reset_drop();
+      end
+    join
+    done_time = apb_access.done_time;
+
+    if (offset == TILE_STATUS) begin
+      must_refuse = fall_time < setup_end;
+      may_refuse = must_refuse;
+    end else begin
+      must_refuse = fall_time < setup_end + APB_PERIOD;
+      may_refuse = fall_time < done_time - APB_PERIOD;
+    end
+    trial = $sformatf("tile 3 read at %h with rst_strm_n falling %0.1f ns after the hub's setup phase ends", offset,
+                      after);
+    if (error !== 1'b1 && must_refuse)
+      fail($sformatf("%s: PSLVERR %b, data %h, expected PSLVERR", trial, error, value));
+    else if (error !== 1'b0 && !may_refuse)
+      fail($sformatf("%s: PSLVERR %b, expected none", trial, error));
+    else if (error === 1'b1 && value !== 32'h0)
+      fail($sformatf("%s: PSLVERR with data %h", trial, value));
+    else if (error === 1'b0 && offset == TILE_FIRST_MISS && value !== 32'h0000_0004)
+      fail($sformatf("%s: data %h, expected the record 00000004", trial, value));
+
+    #(max_time(fall_time + 60.0 - $realtime, 0.0));
+    stream_reset_rise();
+    wait_cycles(40);
+  endtask
+
+  // An APPLY write with rst_strm_n falling just after its setup phase ends, held for 600 ns. It must end within
+  // the bench's 32 cycles, either refused with the request withdrawn or done with the request left pending,
+  // which arms again after the release.
+  task automatic apply_reset_trial(setup_t setup, real after);
+    logic [31:0] ignored;
+    bit error;
+    longint setup_edge;
+    longint done_edge;
+    merge_entry_t entry;
+    real fall_time;
+
+    write_setup(setup);
+    if (registers.write(HUB_APPLY, 32'h1))
+      fail("bench: APPLY refused in the register model");
+    apply_open = 1;
+    apply_may_from = edge_count;
+    apply_must_from = NEVER;
+    entry.may_from = edge_count;
+    entry.must_from = NEVER;
+    entry.table_value = registers.table_now();
+    merge_history.push_back(entry);
+    fork
+      apb_transfer(1, HUB_APPLY, 32'h1, ignored, error, setup_edge, done_edge);
+      begin
+        @(posedge apb_psel);
+        #(APB_PERIOD / 2.0 + after);
+        fall_time = $realtime;
+        stream_reset_drop();
+      end
+    join
+    if (error === 1'b1) begin
+      registers.apply_pending = 0;
+      apply_windows.add(apply_may_from, NEVER, 0, edge_count);
+      apply_open = 0;
+    end
+
+    #(max_time(fall_time + 600.0 - $realtime, 0.0));
+    stream_reset_rise();
+    wait_cycles(60);
+    apb_read(HUB_APPLY, {31'b0, error !== 1'b1}, 0);
+    resync_clusters();
+    if (error === 1'b1) begin
+      // nothing is armed, so the tiles stay disabled through an APPLY packet
+      send_apply_packet();
+      send_scan_broadcast(8);
+      wait_quiet();
+      request_apply(0);
+    end
+    send_apply_packet();
+    wait_apply_done();
+    apb_read(HUB_APPLY, 32'h0, 0);
+    send_scan_broadcast(32);
+    final_status(32'h0);
+  endtask
+
   task automatic run_strmreset();
     setup_t setup;
+    real record_falls [12] = '{-4.5, -0.5, 0.5, 2.5, 4.5, 6.5, 9.5, 10.5, 14.5, 19.5, 20.5, 29.5};
+    real status_falls [7] = '{-4.5, -0.5, 0.5, 4.5, 9.5, 14.5, 19.5};
     logic [31:0] ignored;
     bit error;
     longint setup_edge;
@@ -2762,6 +2914,107 @@ module sth_hub_tb;
     expect_records(8'h30);
     clear_tile(4);
     final_status(32'h0);
+
+    // reads of T3 with a stream reset falling around them
+    foreach (record_falls[i]) begin
+      hold_record_again();
+      read_reset_trial(TILE_FIRST_MISS, record_falls[i]);
+    end
+    foreach (status_falls[i])
+      read_reset_trial(TILE_STATUS, status_falls[i]);
+
+    // an APPLY write caught by a stream reset, once in the cycle after its setup phase and once two later
+    setup.slot[6].enable = 0;
+    apply_reset_trial(setup, 0.5);
+    setup.slot[6].enable = 1;
+    setup.slot[1].enable = 0;
+    apply_reset_trial(setup, 20.5);
+  endtask
+
+  // A table armed before an APB reset stays pending until an APPLY packet loads it, so writes of APPLY, MODE,
+  // SLOT_j and tile settings are refused from the first access after the reset on. Two of them follow the reset
+  // back to back, the first with its setup phase ending at the given clk_apb edge after rst_apb_n rises.
+  task automatic armed_reset_trial(int first, int setup_end_edge, logic [TILES-1:0] enables);
+    setup_t setup;
+    logic [11:0] addresses [4];
+    logic [31:0] values [4];
+    int pick;
+
+    addresses = '{tile_address(2, TILE_PATTERN), 12'h020, HUB_MODE, HUB_APPLY};
+    values = '{32'd7, 32'h0002_0051, 32'h1, 32'h1};
+    setup = broadcast_setup(3, 5);
+    for (int j = 0; j < TILES; j++)
+      setup.slot[j].enable = enables[j];
+    write_setup(setup);
+    request_apply(0);
+    apb_reset_pulse(4);
+    registers.apply_pending = 1;
+    repeat (setup_end_edge - 1)
+      @(posedge clk_apb);
+    for (int i = 0; i < 2; i++) begin
+      pick = (first + i) % 4;
+      if (addresses[pick] == HUB_APPLY)
+        request_apply(1);
+      else
+        write_setting(addresses[pick], values[pick]);
+    end
+    apb_read(HUB_APPLY, 32'h1, 0);
+    foreach (addresses[k])
+      if (addresses[k] != HUB_APPLY)
+        check_setting(addresses[k]);
+
+    // the armed entries load with the tile settings as the reset left them
+    send_apply_packet();
+    wait_apply_done();
+    apb_read(HUB_APPLY, 32'h0, 0);
+    send_scan_broadcast(24);
+    final_status(32'h0);
+  endtask
+
+  // T3 holds a fail on output 9, and from then on a record
+  task automatic fail_tile_three();
+    plan_tile_fault(3, 5, 256'h1 << (8 * 9 + 1));
+    send_scan_broadcast(16);
+    wait_quiet();
+  endtask
+
+  // The first access after an APB reset goes to T3, with its setup phase ending at the given clk_apb edge after
+  // rst_apb_n rises. It completes normally, though STATUS, FAIL and the record may still read 0.
+  task automatic first_access_trial(logic [7:0] offset, int setup_end_edge);
+    logic [31:0] value;
+    logic [31:0] must;
+    logic [31:0] may;
+    bit known;
+    bit error;
+    longint setup_edge;
+    longint done_edge;
+    longint first;
+
+    apb_reset_pulse(4);
+    repeat (setup_end_edge - 1)
+      @(posedge clk_apb);
+    if (offset == TILE_CLEAR) begin
+      clear_tile(3);
+      expect_tile_fail(3, 32'h0);
+      plan_empty(8'h08);
+      expect_records(8'h08);
+      fail_tile_three();
+      return;
+    end
+
+    apb_transfer(0, tile_address(3, offset), 0, value, error, setup_edge, done_edge);
+    first = setup_edge - apb_lag();
+    case (offset)
+      TILE_STATUS: begin
+        tile_status_bounds(3, first, done_edge, must, may);
+        known = (value & ~may) == 0 && (must & ~value) == 0;
+      end
+      TILE_FAIL: known = value === fail_flags[3].must(first, done_edge);
+      default: known = value === reference.tile[3].first_fail.first_miss();
+    endcase
+    if (error !== 1'b0 || (value !== 32'h0 && !known))
+      fail($sformatf("first access after APB reset, tile 3 read at %h with setup ending at clk_apb edge %0d: PSLVERR %b, data %h",
+                     offset, setup_end_edge, error, value));
   endtask
 
   task automatic run_apbreset();
@@ -2825,6 +3078,26 @@ module sth_hub_tb;
     end
     clear_tile(4);
     final_status(32'h0);
+
+    // the first access after an APB reset, at T3 while it holds a fail
+    apply_setup(broadcast_setup(16, 4));
+    fail_tile_three();
+    for (int edge_after = 1; edge_after <= 2; edge_after++) begin
+      first_access_trial(TILE_STATUS, edge_after);
+      first_access_trial(TILE_FAIL, edge_after);
+      first_access_trial(TILE_FIRST_MISS, edge_after);
+      first_access_trial(TILE_CLEAR, edge_after);
+    end
+    clear_tile(3);
+    final_status(32'h0);
+
+    // tables armed through an APB reset, each enabling other tiles than the one before
+    armed_reset_trial(0, 1, 8'hFF);
+    armed_reset_trial(1, 1, 8'h7E);
+    armed_reset_trial(2, 1, 8'hFF);
+    armed_reset_trial(3, 1, 8'hDB);
+    armed_reset_trial(3, 2, 8'hFF);
+    armed_reset_trial(0, 3, 8'hA5);
   endtask
 
   task automatic run_crc();
