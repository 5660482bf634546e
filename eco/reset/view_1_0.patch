Reset-view change to the core-reset copy of release 1.0's RTL and bench, applied by make view-sources.
diff -ruN a/rtl/brazos_swm.sv b/rtl/brazos_swm.sv
--- a/rtl/brazos_swm.sv
+++ b/rtl/brazos_swm.sv
@@ -38,6 +38,7 @@
   logic                                  apb_clk;
   logic                                  apb_rst_n;
   logic                                  core_rst_seen_n;
+  logic                                  core_first_n;
 
   logic                                  reg_access;
   logic                                  reg_write;
@@ -97,7 +98,8 @@
     .clk       (clk_core),
     .rst_in_n  (rst_core_n),
     .scan_mode (scan_mode),
-    .rst_n     (core_rst_n)
+    .rst_n     (core_rst_n),
+    .first_n   ()
   );
 
   swm_clock_mux u_pclk_mux (
@@ -111,14 +113,16 @@
     .clk       (apb_clk),
     .rst_in_n  (presetn),
     .scan_mode (scan_mode),
-    .rst_n     (apb_rst_n)
+    .rst_n     (apb_rst_n),
+    .first_n   ()
   );
 
   swm_reset_sync u_core_rst_pclk_sync (
     .clk       (apb_clk),
     .rst_in_n  (rst_core_n),
     .scan_mode (scan_mode),
-    .rst_n     (core_rst_seen_n)
+    .rst_n     (core_rst_seen_n),
+    .first_n   (core_first_n)
   );
 
   // Host access
@@ -126,6 +130,7 @@
     .apb_clk         (apb_clk),
     .apb_rst_n       (apb_rst_n),
     .core_rst_seen_n (core_rst_seen_n),
+    .core_first_n    (core_first_n),
     .apb_psel        (apb_psel),
     .apb_pwrite      (apb_pwrite),
     .apb_paddr       (apb_paddr[11:2]),
diff -ruN a/rtl/swm_apb.sv b/rtl/swm_apb.sv
--- a/rtl/swm_apb.sv
+++ b/rtl/swm_apb.sv
@@ -9,6 +9,7 @@
   input  logic                      apb_clk,
   input  logic                      apb_rst_n,
   input  logic                      core_rst_seen_n,
+  input  logic                      core_first_n,
 
   input  logic                      apb_psel,
   input  logic                      apb_pwrite,
@@ -38,6 +39,7 @@
   logic        cmd_valid;
   logic        local_error;
   logic        core_in_reset;
+  logic        core_reset_view;
 
   logic        busy;
   logic        request;
@@ -45,6 +47,7 @@
 
   logic        request_seen;
   logic        reset_view;
+  logic        reset_view_last;
   logic        reset_view_seen;
   logic        armed;
   logic        acknowledge;
@@ -61,6 +64,7 @@
   assign cmd_valid = (apb_pwdata == 32'd1) | (apb_pwdata == 32'd2) | (apb_pwdata == 32'd4);
   assign local_error = ~(is_id | is_status | is_core) | (apb_pwrite & is_read_only) | (apb_pwrite & is_cmd & ~cmd_valid);
   assign core_in_reset = ~core_rst_seen_n;
+  assign core_reset_view = core_in_reset & ~core_first_n;
 
   // Transfer held for the core
   always_ff @(posedge apb_clk) begin
@@ -126,7 +130,7 @@
 
   swm_sync u_reset_view_sync (
     .clk (clk_core),
-    .d   (core_in_reset),
+    .d   (core_reset_view),
     .q   (reset_view)
   );
 
@@ -135,15 +139,26 @@
   // has ended, and can raise a request in that time. After its reset the core
   // therefore waits until it has seen the APB side's view of the reset asserted
   // and then the request low, before it serves a request.
+  // The view is core_in_reset while the first plain flop of the APB side's
+  // synchronizer still shows the reset, so it ends one pclk edge before
+  // STATUS bit 0 falls. When a second short reset follows the first at once,
+  // the old view has then left u_reset_view_sync before the core leaves its
+  // new reset, and the core waits for the view of the new one.
+  // Both flops can change at one pclk edge, where the view may glitch, so the
+  // core takes the view only when it is high at two clk_core edges in a row.
   assign reg_access = request_seen & armed & ~acknowledge;
 
   always_ff @(posedge clk_core) begin
+    reset_view_last <= reset_view;
+  end
+
+  always_ff @(posedge clk_core) begin
     if (!core_rst_n) begin
       reset_view_seen <= 1'b0;
       armed <= 1'b0;
       acknowledge <= 1'b0;
     end else begin
-      if (reset_view) begin
+      if (reset_view && reset_view_last) begin
         reset_view_seen <= 1'b1;
       end
       if (reset_view_seen && !request_seen) begin
diff -ruN a/rtl/swm_reset_sync.sv b/rtl/swm_reset_sync.sv
--- a/rtl/swm_reset_sync.sv
+++ b/rtl/swm_reset_sync.sv
@@ -3,7 +3,8 @@
   input  logic clk,
   input  logic rst_in_n,
   input  logic scan_mode,
-  output logic rst_n
+  output logic rst_n,
+  output logic first_n
 );
 
   logic [1:0] release_stages;
@@ -26,4 +27,8 @@
 
   assign rst_n = scan_mode ? rst_in_n : plain_stages[1];
 
+  // The first plain flop shows a reset one edge before rst_n, and ends it one
+  // edge sooner.
+  assign first_n = plain_stages[0];
+
 endmodule
diff -ruN a/tb/brazos_swm_tb.sv b/tb/brazos_swm_tb.sv
--- a/tb/brazos_swm_tb.sv
+++ b/tb/brazos_swm_tb.sv
@@ -1939,6 +1939,79 @@
     drain();
   endtask
 
+  // Core transfers that meet a second short core reset
+  // A second short pulse that falls just before the APB side's view of the first has ended leaves
+  // STATUS bit 0 low for one pclk cycle, at the fourth edge after the first rise. A transfer started
+  // at the fifth edge sees no reset and raises its request, which the view of the second pulse cuts
+  // one edge later. The core is out of both resets by then and must still not act on it.
+  task automatic reset_twice_case(int kind, int first_width, int second_width, realtime lead);
+    logic [11:0] addr;
+    logic [31:0] wdata;
+    longint first_rise;
+    bit err;
+    string what;
+
+    // A STATUS read that starts before the third pclk edge after the fall still reads 0, so we let the
+    // view of this reset assert before we wait for it to go. Otherwise the first pulse below lands in it.
+    core_reset_pulse(4);
+    wait (pclk_edges >= core_fall_pclk + 2);
+    wait_core_reset_seen_gone();
+
+    if (kind == CUT_SWAP) begin
+      addr = REG_CMD;
+      wdata = CMD_SWAP;
+      what = "SWAP";
+    end else begin
+      addr = REG_SLOT;
+      wdata = CUT_SLOT_VALUE;
+      what = "SLOT write";
+    end
+
+    // Two pulses, the transfer at the fifth edge after the first rise
+    core_reset_pulse(first_width);
+    first_rise = core_rise_pclk;
+    what = $sformatf("%s started at pclk edge %0d after core resets of %0d and %0d cycles", what, first_rise + 5,
+                     first_width, second_width);
+    what = $sformatf("%s, the second falling %0.1f ns before the fourth pclk edge after the first rose", what, lead);
+    transfer_in_reset_window(first_rise + 5, lead + 2 * PCLK_HALF, second_width, addr, wdata, err);
+    if (core_fall_pclk != first_rise + 3)
+      fail($sformatf("%s: rst_core_n fell again after pclk edge %0d, planned %0d", what, core_fall_pclk,
+                     first_rise + 3));
+    if (!err)
+      fail($sformatf("%s: ended without pslverr", what));
+    wait_core_reset_seen_gone();
+
+    // State of a plain core reset
+    expect_reset_value(what, "CORE_STATUS", REG_CORE_STATUS, 0);
+    expect_reset_value(what, "SLOT", REG_SLOT, 0);
+  endtask
+
+  task automatic run_reset_twice();
+    int kinds [2] = '{CUT_SWAP, CUT_SLOT};
+    int first_widths [2] = '{3, 15};
+    int second_widths [4] = '{3, 4, 5, 8};
+    realtime leads [7] = '{9.8, 9.3, 8.8, 8.3, 7.8, 7.3, 6.8};
+    int cases;
+    cases = 0;
+
+    for (int k = 0; k < 2; k++)
+      for (int f = 0; f < 2; f++)
+        for (int s = 0; s < 4; s++)
+          for (int o = 0; o < 7; o++) begin
+            reset_twice_case(kinds[k], first_widths[f], second_widths[s], leads[o]);
+            cases++;
+          end
+    $display("%0d core transfers cut by a second core reset in the one-cycle gap of STATUS bit 0", cases);
+
+    // The map still loads and passes traffic
+    load_map(MAP_A);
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
@@ -2246,6 +2319,7 @@
       "reset_in_command": begin
         run_reset_in_command();
         run_reset_window();
+        run_reset_twice();
       end
       "apb_reset": run_apb_reset();
       "apb_errors": run_apb_errors();
