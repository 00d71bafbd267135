--- a/tb/sic_tb_pkg.sv
+++ b/tb/sic_tb_pkg.sv
@@ -13,6 +13,7 @@
   localparam logic [11:0] REG_STATUS  = 12'h018;
   localparam logic [11:0] REG_ERROR   = 12'h01C;
   localparam logic [11:0] REG_SYMBOLS = 12'h020;
+  localparam logic [11:0] REG_ERROR_MASK = 12'h024;
   localparam logic [11:0] REG_POWER   = 12'h040;
 
   localparam logic [31:0] ID_VALUE    = 32'h51C00003;
@@ -20,9 +21,11 @@
   localparam logic [31:0] RESET_MU    = 32'h0000_1000;
   localparam logic [31:0] RESET_ALPHA = 32'd1;
   localparam logic [31:0] RESET_DELTA = 32'h0001_0000;
+  localparam logic [31:0] RESET_ERROR_MASK = 32'h0000_00FF;
 
   localparam int STATUS_READY    = 0;
   localparam int STATUS_CFG_BUSY = 1;
+  localparam int STATUS_ERROR    = 2;
 
   // ERROR flags
   localparam int FLAG_RX_PACE   = 0;
--- a/tb/sic_top_tests.svh
+++ b/tb/sic_top_tests.svh
@@ -15,6 +15,7 @@
       "ahb":         return 20;
       "freeze":      return 60;
       "downlink":    return 20;
+      "error_mask":  return 60;
       "xcheck":      return 30;
       default:       return 0;
     endcase
@@ -978,7 +979,7 @@
 
     // ERROR responses, each changing nothing
     begin
-      logic [11:0] unmapped[12] = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h060,
+      logic [11:0] unmapped[11] = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h060,
                                     12'h064, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};
       logic [11:0] read_only[7] = '{REG_ID, REG_STATUS, REG_SYMBOLS, REG_POWER, REG_POWER + 12'd12,
                                     REG_POWER + 12'd28, REG_POWER + 12'd16};
@@ -1003,7 +1004,7 @@
       // ERROR responses back to back with good transfers
       void'(ahb.enqueue_checked(1, REG_ID, 32'h0, 1));
       void'(ahb.enqueue_checked(1, REG_MU, 32'h0000_2468, 0));
-      void'(ahb.enqueue_checked(0, 12'h024, '0, 1));
+      void'(ahb.enqueue_checked(0, 12'h028, '0, 1));
       void'(ahb.enqueue_checked(0, REG_MU, '0, 0, 1, 32'h0000_2468, "MU read after an ERROR"));
       void'(ahb.enqueue_checked(1, REG_TONES, 32'd7, 1));
       id = ahb.enqueue_checked(0, REG_TONES, '0, 0, 1, 32'd8, "TONES read after a refused write");
@@ -1116,6 +1117,250 @@
   endtask
 
   // ------------------------------------------------------------------
+  // ERROR_MASK and STATUS.ERROR
+
+  // STATUS with the core ready and no configuration transfer pending
+  function automatic logic [31:0] idle_status(logic [7:0] flags, logic [7:0] mask);
+    logic [31:0] status = '0;
+    status[STATUS_READY] = 1'b1;
+    status[STATUS_ERROR] = |(flags & mask);
+    return status;
+  endfunction
+
+  // One contract violation that raises the given flag, on symbols of a zero basis, so every
+  // cancelled beat still equals its receive beat. Other flags may come with it.
+  task automatic raise_flag(sic_case plain, int flag, int symbol);
+    longint start = rx_start_after(72, 100);
+    beat_item_t stray;
+
+    case (flag)
+      FLAG_RX_PACE: begin
+        plan.add_symbol(plain, symbol, start, 72, 1, CHECK_EXACT, tag_counter);
+        plan.compress_tone(0, 3);
+      end
+      FLAG_BS_PACE: begin
+        plan.add_symbol(plain, symbol, start, 72, 1, CHECK_EXACT, tag_counter);
+        plan.compress_tone(1, 3);
+      end
+      FLAG_BS_LATE: begin
+        start = rx_start_after(40, 100);
+        plan.add_symbol(plain, symbol, start, 40, 1, CHECK_EXACT, tag_counter);
+      end
+      FLAG_BS_AHEAD: begin
+        start = rx_start_after(8 * TONE_CYCLES, 100);
+        plan.add_symbol(plain, symbol, start, 8 * TONE_CYCLES, 1, CHECK_EXACT, tag_counter);
+      end
+      FLAG_GAP: begin
+        plan.add_symbol(plain, symbol, start, 72, 1, CHECK_EXACT, tag_counter);
+        start = plan.last_rx_cycle() + 10 + 72;
+        plan.add_symbol(plain, symbol + 1, start, 72, 1, CHECK_EXACT, tag_counter);
+      end
+      FLAG_RX_MARKER: begin
+        plan.add_symbol(plain, symbol, start, 72, 1, CHECK_EXACT, tag_counter);
+        stray = plan.rx[plan.rx.size() - 1];
+        stray.cycle += 40;
+        stray.sos = 0;
+        stray.expect_out = 0;
+        stray.data = random_beat();
+        plan.rx.push_back(stray);
+      end
+      FLAG_BS_MARKER: begin
+        plan.add_symbol(plain, symbol, start, 72, 1, CHECK_EXACT, tag_counter);
+        stray = plan.bs[plan.bs.size() - 1];
+        stray.cycle = plan.last_rx_cycle() + 40;
+        stray.sos = 0;
+        stray.data = random_beat();
+        plan.bs.push_back(stray);
+      end
+      default: begin
+        plan.add_symbol(plain, symbol, start, 72, 1, CHECK_EXACT, tag_counter);
+        plan.shift_tones(1, 4, 1023, 100);
+        plan.set_mode(4, CHECK_RECEIVE);
+      end
+    endcase
+    tag_counter++;
+    run_plan();
+    drain();
+    repeat (40) @(posedge core_clk);
+  endtask
+
+  // A mask write followed directly by a STATUS read, which must already see the new mask
+  task automatic mask_then_status(logic [7:0] mask, logic [7:0] flags, string what);
+    ahb_result_t result;
+    int id;
+    void'(ahb.enqueue_checked(1, REG_ERROR_MASK, {24'($urandom), mask}, 0));
+    id = ahb.enqueue_checked(0, REG_STATUS, '0, 0, 1, idle_status(flags, mask), what);
+    ahb.wait_result(id, result);
+  endtask
+
+  task automatic test_error_mask();
+    sic_case plain;
+    sic_config_t plain_config = shadow;
+    int tones_list[$];
+    int symbol = 0;
+    int id;
+    logic [31:0] value;
+    int cut;
+    ahb_result_t result;
+
+    for (int s = 0; s < 24; s++)
+      tones_list.push_back(8);
+    plain_config.tones = 8;
+    plain = make_plain(tones_list, plain_config);
+
+    // Reset value and read-back
+    reg_expect(REG_ERROR_MASK, RESET_ERROR_MASK, "ERROR_MASK after power-up hresetn");
+    reg_expect(REG_STATUS, idle_status(8'h00, 8'hFF), "STATUS with no flag set");
+    reg_write(REG_ERROR_MASK, 32'hFFFF_FF00);
+    reg_expect(REG_ERROR_MASK, 32'h0000_0000, "ERROR_MASK after writing FFFFFF00");
+    reg_write(REG_ERROR_MASK, 32'h0000_00FF);
+    reg_expect(REG_ERROR_MASK, 32'h0000_00FF, "ERROR_MASK after writing 000000FF");
+    for (int i = 0; i < 8; i++) begin
+      value = $urandom;
+      void'(ahb.enqueue_checked(1, REG_ERROR_MASK, value, 0));
+      id = ahb.enqueue_checked(0, REG_ERROR_MASK, '0, 0, 1, {24'd0, value[7:0]},
+                               $sformatf("ERROR_MASK read directly after writing %h", value));
+    end
+    ahb.wait_result(id, result);
+
+    // No configuration transfer from a mask write. After a MU write, the same back-to-back
+    // STATUS read sees CFG_BUSY, so a transfer would show here.
+    wait_config_idle("before ERROR_MASK writes");
+    for (int i = 0; i < 6; i++) begin
+      mask_then_status(8'($urandom), 8'h00, "STATUS directly after an ERROR_MASK write, CFG_BUSY must stay 0");
+      for (int poll = 0; poll < 3; poll++)
+        reg_expect(REG_STATUS, idle_status(8'h00, 8'h00), "STATUS after an ERROR_MASK write, CFG_BUSY must stay 0");
+    end
+    expect_registers(shadow, "configuration after ERROR_MASK writes");
+
+    // Each flag alone against its mask bit. The flag is raised with its own mask bit clear,
+    // since the mask must not keep a flag from being set.
+    write_config(plain_config);
+    clear_flags();
+    for (int flag = 0; flag < 8; flag++) begin
+      logic [7:0] own = 8'(1 << flag);
+      string name = flag_names(own);
+
+      reg_write(REG_ERROR_MASK, {24'd0, ~own});
+      raise_flag(plain, flag, symbol);
+      symbol += 2;
+      reg_read(REG_ERROR, value);
+      bench_note($sformatf("error_mask, %s raised: ERROR reads %h (%s)", name, value, flag_names(value[7:0])));
+      if (value[flag] !== 1'b1) begin
+        bench_error($sformatf("error_mask: %s not set with its mask bit clear, ERROR reads %h", name, value));
+        continue;
+      end
+      reg_expect(REG_STATUS, idle_status(value[7:0], ~own), $sformatf("STATUS with %s and others raised, its mask bit clear", name));
+      if ((value[7:0] & ~own) != 8'h00)
+        reg_write(REG_ERROR, {24'd0, value[7:0] & ~own});
+      reg_expect(REG_ERROR, {24'd0, own}, $sformatf("ERROR with %s alone", name));
+      reg_expect(REG_STATUS, idle_status(own, ~own), $sformatf("STATUS with %s alone, its mask bit clear", name));
+
+      mask_then_status(own, own, $sformatf("STATUS with %s and only its mask bit set", name));
+      mask_then_status(8'h00, own, $sformatf("STATUS with %s and mask 00", name));
+      mask_then_status(8'hFF, own, $sformatf("STATUS with %s and mask FF", name));
+      mask_then_status(~own, own, $sformatf("STATUS with %s and every other mask bit set", name));
+      for (int i = 0; i < 4; i++)
+        mask_then_status(8'($urandom), own, $sformatf("STATUS with %s and a random mask", name));
+      reg_expect(REG_ERROR, {24'd0, own}, $sformatf("ERROR with %s after mask writes", name));
+
+      // Clears with STATUS read directly after each: the other flags, then its own
+      reg_write(REG_ERROR_MASK, {24'd0, own});
+      void'(ahb.enqueue_checked(1, REG_ERROR, {24'd0, ~own}, 0));
+      void'(ahb.enqueue_checked(0, REG_STATUS, '0, 0, 1, idle_status(own, own),
+                                $sformatf("STATUS directly after clearing every flag but %s", name)));
+      void'(ahb.enqueue_checked(1, REG_ERROR, {24'd0, own}, 0));
+      id = ahb.enqueue_checked(0, REG_STATUS, '0, 0, 1, idle_status(8'h00, own),
+                               $sformatf("STATUS directly after clearing %s", name));
+      ahb.wait_result(id, result);
+      reg_expect(REG_ERROR, 32'd0, $sformatf("ERROR after clearing %s", name));
+    end
+
+    // Every size and direction at 0x024. Only a word is taken, and a refused transfer
+    // changes nothing. The first cycle of an ERROR response holds hready low, so the master
+    // counts it as a wait.
+    reg_write(REG_ERROR_MASK, 32'h0000_005A);
+    for (int size = 0; size < 8; size++) begin
+      for (int write = 0; write < 2; write++) begin
+        bit refused = (size != HSIZE_WORD);
+        int waits = (refused || !write) ? 1 : 0;
+        string what = $sformatf("ERROR_MASK %s of size %0d", write ? "write" : "read", size);
+        id = ahb.enqueue_checked(write, REG_ERROR_MASK, refused ? 32'h0000_00A5 : 32'h0000_005A, refused,
+                                 !write && !refused, 32'h0000_005A, what, 3'(size));
+        ahb.wait_result(id, result);
+        if (result.waits != waits)
+          bench_error($sformatf("%s: %0d cycles with hready low, expected %0d", what, result.waits, waits));
+        reg_expect(REG_ERROR_MASK, 32'h0000_005A, {"ERROR_MASK after ", what});
+      end
+    end
+    for (int offset = 1; offset < 4; offset++)
+      for (int size = 0; size < 3; size++) begin
+        void'(ahb.enqueue_checked(1, REG_ERROR_MASK + 12'(offset), 32'h0000_00A5, 1, 0, '0, "", 3'(size)));
+        void'(ahb.enqueue_checked(0, REG_ERROR_MASK + 12'(offset), '0, 1, 0, '0, "", 3'(size)));
+      end
+    begin
+      ahb_request_t request;
+      request = ahb.make_request(REG_ERROR_MASK, 1, 32'h0000_00A5, HSIZE_WORD, HTRANS_IDLE);
+      request.check = 1;
+      void'(ahb.enqueue(request));
+      request = ahb.make_request(REG_ERROR_MASK, 1, 32'h0000_00A5, HSIZE_WORD, HTRANS_BUSY);
+      request.check = 1;
+      void'(ahb.enqueue(request));
+    end
+    reg_expect(REG_ERROR_MASK, 32'h0000_005A, "ERROR_MASK after unaligned, IDLE and BUSY transfers");
+    reg_expect(REG_ERROR, 32'd0, "ERROR after refused ERROR_MASK transfers");
+
+    // hresetn in mid-traffic, from each of several hclk cycles of a write and read pair
+    cut = 0;
+    for (int round = 0; round < 8; round++) begin
+      longint start_edge;
+      logic [7:0] model = 8'h5A;
+      @(negedge hclk);
+      start_edge = ahb.hcycle + 12 + round;
+      fork
+        ahb.reset_at(start_edge, AHB_RESET_MIN);
+        // A pair is queued only while its write will reach its address phase before the
+        // reset, so no write can be left waiting in the queue through it.
+        while (ahb.hcycle + 2 < start_edge) begin
+          int write_id;
+          int read_id;
+          logic [7:0] written = 8'($urandom_range(254));
+          write_id = ahb.enqueue(ahb.make_request(REG_ERROR_MASK, 1, {24'($urandom), written}));
+          read_id = ahb.enqueue(ahb.make_request(REG_ERROR_MASK, 0));
+          ahb.wait_result(write_id, result);
+          if (!result.aborted)
+            model = written;
+          cut += result.aborted;
+          ahb.wait_result(read_id, result);
+          cut += result.aborted;
+          if (!result.aborted && result.edge_number > start_edge)
+            model = 8'hFF;
+          if (!result.aborted && result.rdata !== {24'd0, model})
+            bench_error($sformatf("ERROR_MASK read around hresetn gives %h, expected %h", result.rdata, model));
+        end
+      join
+      shadow = RESET_CONFIG;
+      reg_expect(REG_ERROR_MASK, RESET_ERROR_MASK, $sformatf("ERROR_MASK in the first cycle after hresetn, round %0d", round));
+    end
+    bench_note($sformatf("error_mask: hresetn cut %0d ERROR_MASK transfers in 8 rounds", cut));
+    if (cut == 0)
+      bench_error("error_mask: hresetn never met an ERROR_MASK transfer in flight");
+    wait_ready(0, "after hresetn");
+    wait_config_idle("after hresetn");
+    reg_expect(REG_STATUS, idle_status(8'h00, 8'hFF), "STATUS after hresetn");
+
+    // A flag after hresetn counts under the reset mask.
+    write_config(plain_config);
+    raise_flag(plain, FLAG_BS_LATE, symbol);
+    reg_read(REG_ERROR, value);
+    if (value[FLAG_BS_LATE] !== 1'b1)
+      bench_error($sformatf("error_mask: BS_LATE not set after hresetn, ERROR reads %h", value));
+    reg_expect(REG_STATUS, idle_status(value[7:0], 8'hFF), "STATUS with a flag under the reset mask");
+    clear_flags();
+    reg_expect(REG_STATUS, idle_status(8'h00, 8'hFF), "STATUS after the flags are cleared");
+  endtask
+
+  // ------------------------------------------------------------------
   // Four-state run: FREEZE is written while the core is still in reset after power-up.
 
   task automatic test_xcheck();
@@ -1131,7 +1376,7 @@
   int test_running = -1;
 
   function automatic int test_code(string name);
-    string names[14] = '{"smoke", "workload", "config", "edge_taps", "saturation", "small_n", "violations", "core_reset", "ahb_reset", "both_resets", "ahb", "freeze", "downlink", "xcheck"};
+    string names[15] = '{"smoke", "workload", "config", "edge_taps", "saturation", "small_n", "violations", "core_reset", "ahb_reset", "both_resets", "ahb", "freeze", "downlink", "xcheck", "error_mask"};
     foreach (names[i])
       if (names[i] == name)
         return i;
@@ -1162,3 +1407,4 @@
   initial forever begin wait (test_running == 11); test_freeze(); test_running = -1; end
   initial forever begin wait (test_running == 12); test_downlink(); test_running = -1; end
   initial forever begin wait (test_running == 13); test_xcheck(); test_running = -1; end
+  initial forever begin wait (test_running == 14); test_error_mask(); test_running = -1; end
