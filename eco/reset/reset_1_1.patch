Core-reset change to release 1.1's RTL and bench, which the grade shares, applied by make reset-sources.
diff -ruN a/rtl/swm_apb.sv b/rtl/swm_apb.sv
--- a/rtl/swm_apb.sv
+++ b/rtl/swm_apb.sv
@@ -44,6 +44,8 @@
   logic        acknowledge_seen;
 
   logic        request_seen;
+  logic        reset_view;
+  logic        reset_view_seen;
   logic        armed;
   logic        acknowledge;
   logic [31:0] response_data;
@@ -122,17 +124,29 @@
     .q   (acknowledge_seen)
   );
 
+  swm_sync u_reset_view_sync (
+    .clk (clk_core),
+    .d   (core_in_reset),
+    .q   (reset_view)
+  );
+
   // Core side
-  // After a core reset the request must be seen low once before it is served.
-  // A request raised before the reset cannot act after it.
+  // The APB side learns of a core reset several pclk edges after a short one
+  // has ended, and can raise a request in that time. After its reset the core
+  // therefore waits until it has seen the APB side's view of the reset asserted
+  // and then the request low, before it serves a request.
   assign reg_access = request_seen & armed & ~acknowledge;
 
   always_ff @(posedge clk_core) begin
     if (!core_rst_n) begin
+      reset_view_seen <= 1'b0;
       armed <= 1'b0;
       acknowledge <= 1'b0;
     end else begin
-      if (!request_seen) begin
+      if (reset_view) begin
+        reset_view_seen <= 1'b1;
+      end
+      if (reset_view_seen && !request_seen) begin
         armed <= 1'b1;
       end
       if (reg_access) begin
diff -ruN a/tb/brazos_swm_tb.sv b/tb/brazos_swm_tb.sv
--- a/tb/brazos_swm_tb.sv
+++ b/tb/brazos_swm_tb.sv
@@ -1773,6 +1773,184 @@
     drive_core_reset(1);
   endtask
 
+  // Core transfers that meet the end of a short core reset
+  // The APB side sees a core reset only from the third pclk edge after the fall, and a reset of a few
+  // cycles is over on the core side well before that. A transfer started at the first or second pclk
+  // edge after the fall therefore reaches a core that is already out of reset, and still must not act.
+  localparam int CUT_SWAP = 0;
+  localparam int CUT_WRITE = 1;
+  localparam int CUT_SLOT = 2;
+  localparam int CUT_WRITE_SLOT = 5;
+  localparam logic [31:0] CUT_SLOT_VALUE = 37;
+
+  function automatic realtime pclk_rise_time(longint number);
+    return PCLK_START + (number - 1) * 2 * PCLK_HALF;
+  endfunction
+
+  // Transfer started at pclk edge start, with rst_core_n falling lead ns before that edge and low for
+  // width cycles of clk_core and 1 ps
+  task automatic transfer_in_reset_window(input longint start, input realtime lead, input int width,
+                                          input logic [11:0] addr, input logic [31:0] wdata, output bit err);
+    logic [31:0] data;
+    int length;
+    fork
+      apb_raw_at(start, 1, addr, wdata, data, err, length);
+      begin
+        #(pclk_rise_time(start) - lead - $realtime);
+        drive_core_reset(0);
+        #(width * core_period + 0.001);
+        drive_core_reset(1);
+      end
+
+      // The prediction would carry out this request, since it reaches the core after the reset. A
+      // transfer cut by the reset must leave the state of a plain reset, so the request is dropped.
+      begin
+        @(xfer_started);
+        req_live = 0;
+        if ($realtime - pclk_rise_time(start) > 1.0e-4 || pclk_rise_time(start) - $realtime > 1.0e-4)
+          fail($sformatf("pclk edge %0d at %0t, planned at %0.4f ns", start, $realtime, pclk_rise_time(start)));
+      end
+    join
+  endtask
+
+  task automatic expect_reset_value(string what, string name, logic [11:0] addr, logic [31:0] expected);
+    logic [31:0] data;
+    bit err;
+    int length;
+    apb_raw(0, addr, 0, data, err, length);
+    if (err || data !== expected)
+      fail($sformatf("%s: %s reads %h with pslverr %b, a plain core reset leaves %h", what, name, data, err,
+                     expected));
+  endtask
+
+  // Shadow page word that the cut transfer must have left alone, put back if it did not
+  task automatic expect_word_kept(string what, int slot, logic [WORD_BITS-1:0] expected);
+    logic [WORD_BITS-1:0] word;
+    bit shadow;
+    shadow = !p_ptr_in;
+    page_known[shadow][slot] = 0;
+    read_word(slot, word);
+    page_word[shadow][slot] = word;
+    page_known[shadow][slot] = 1;
+    stage_word = word;
+    stage_known = '1;
+    if (word !== expected) begin
+      fail($sformatf("%s: page %0d slot %0d changed", what, shadow, slot));
+      write_word(slot, expected);
+    end
+  endtask
+
+  task automatic reset_window_case(int kind, int nth, realtime lead, int width);
+    logic [WORD_BITS-1:0] word;
+    logic [WORD_BITS-1:0] old_word;
+    logic [WORD_BITS-1:0] new_word;
+    logic [WORD_BITS-1:0] expected;
+    logic [11:0] addr;
+    logic [31:0] wdata;
+    longint start;
+    bit err;
+    string what;
+    old_word = map_word(MAP_R, CUT_WRITE_SLOT);
+    new_word = map_word(MAP_G, CUT_WRITE_SLOT);
+
+    // Each case starts from a plain core reset, so that it does not depend on the outcome of the last
+    core_reset_pulse(4);
+    wait_core_reset_seen_gone();
+
+    case (kind)
+      CUT_SWAP: begin
+        addr = REG_CMD;
+        wdata = CMD_SWAP;
+        what = "SWAP";
+      end
+      CUT_WRITE: begin
+        swap_now();
+        write_word(CUT_WRITE_SLOT, old_word);
+        write_stage(new_word);
+        addr = REG_CMD;
+        wdata = CMD_WRITE;
+        what = "WRITE";
+      end
+      default: begin
+        addr = REG_SLOT;
+        wdata = CUT_SLOT_VALUE;
+        what = "SLOT write";
+      end
+    endcase
+    start = pclk_edges + 4;
+    what = $sformatf("%s started at pclk edge %0d, the %s after a core reset falling %0.1f ns before it", what, start,
+                     nth == 1 ? string'("first") : string'("second"), lead);
+    what = $sformatf("%s, %0d cycles wide", what, width);
+
+    // Cut transfer
+    transfer_in_reset_window(start, lead, width, addr, wdata, err);
+    if (core_fall_pclk != start - nth)
+      fail($sformatf("%s: rst_core_n fell after pclk edge %0d", what, core_fall_pclk));
+    if (!err)
+      fail($sformatf("%s: ended without pslverr", what));
+    wait_core_reset_seen_gone();
+
+    // State of a plain core reset
+    expect_reset_value(what, "CORE_STATUS", REG_CORE_STATUS, 0);
+    expect_reset_value(what, "SLOT", REG_SLOT, 0);
+    expect_reset_value(what, "SWAPS", REG_SWAPS, 0);
+    expected = stage_word;
+    stage_known = 0;
+    read_stage(word);
+    stage_word = word;
+    stage_known = '1;
+    if (word !== expected)
+      fail($sformatf("%s: staging word changed", what));
+    expect_word_kept(what, 0, map_word(MAP_A, 0));
+    expect_word_kept(what, CUT_WRITE_SLOT, map_word(MAP_A, CUT_WRITE_SLOT));
+
+    // A cut WRITE may have reached the old shadow page, as a whole word
+    if (kind == CUT_WRITE) begin
+      swap_now();
+      page_known[0][CUT_WRITE_SLOT] = 0;
+      read_word(CUT_WRITE_SLOT, word);
+      if (word !== old_word && word !== new_word)
+        fail($sformatf("%s: page 0 slot %0d holds neither the old nor the new word", what, CUT_WRITE_SLOT));
+      page_word[0][CUT_WRITE_SLOT] = word;
+      page_known[0][CUT_WRITE_SLOT] = 1;
+      stage_word = word;
+    end
+  endtask
+
+  task automatic run_reset_window();
+    realtime leads [4] = '{9.9, 9.6, 9.3, 9.0};
+    int widths [5] = '{3, 7, 12, 16, 20};
+    int cases;
+    if (map_word(MAP_R, CUT_WRITE_SLOT) === map_word(MAP_G, CUT_WRITE_SLOT)
+        || map_word(MAP_G, CUT_WRITE_SLOT) === map_word(MAP_A, 0))
+      fail("the words of a cut WRITE cannot be told apart");
+    load_map(MAP_A);
+    cases = 0;
+
+    // First pclk edge after the fall, minimum width
+    for (int kind = CUT_SWAP; kind <= CUT_SLOT; kind++)
+      for (int o = 0; o < 4; o++) begin
+        reset_window_case(kind, 1, leads[o], 3);
+        cases++;
+      end
+
+    // Second pclk edge after the fall
+    for (int kind = CUT_SWAP; kind <= CUT_SLOT; kind++)
+      for (int w = 0; w < 5; w++)
+        for (int o = 0; o < 4; o++) begin
+          reset_window_case(kind, 2, leads[o] + 2 * PCLK_HALF, widths[w]);
+          cases++;
+        end
+    $display("%0d core transfers cut at the first or second pclk edge after a core reset fall", cases);
+
+    // The map still loads and passes traffic
+    swap_now();
+    expect_status(5'b11100);
+    traffic_on();
+    wait_locked_output(3);
+    drain();
+  endtask
+
   task automatic run_apb_reset();
     logic [31:0] data;
     bit err;
@@ -2372,6 +2550,9 @@
       "phase_swap": run_phase_swap();
       "core_reset": run_core_reset();
-      "reset_in_command": run_reset_in_command();
+      "reset_in_command": begin
+        run_reset_in_command();
+        run_reset_window();
+      end
       "apb_reset": run_apb_reset();
       "apb_errors": run_apb_errors();
       "swaps": run_swaps();
