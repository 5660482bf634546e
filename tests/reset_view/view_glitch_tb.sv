// Unit bench of swm_apb: a glitch on the core-reset view must not arm the core.
`timescale 1ps / 1fs

module view_glitch_tb;
  import swm_pkg::*;

  localparam realtime PCLK_HALF = 5000.0;
  localparam realtime CORE_HALF = 444.5;

  logic                      apb_clk = 1'b0;
  logic                      clk_core = 1'b0;
  logic                      apb_rst_n = 1'b0;
  logic                      core_rst_n = 1'b0;
  logic                      core_rst_seen_n = 1'b0;
  logic                      core_first_n = 1'b0;
  logic                      apb_psel = 1'b0;
  logic                      apb_pwrite = 1'b0;
  logic [11:2]               apb_paddr = '0;
  logic [31:0]               apb_pwdata = '0;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic                      reg_access;
  logic                      reg_write;
  logic [REG_INDEX_BITS-1:0] reg_index;
  logic [31:0]               reg_wdata;

  int                        accesses = 0;
  int                        failures = 0;

  swm_apb dut (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .core_rst_seen_n (core_rst_seen_n),
    .core_first_n    (core_first_n),
    .apb_psel        (apb_psel),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .reg_access      (reg_access),
    .reg_write       (reg_write),
    .reg_index       (reg_index),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (32'd0),
    .reg_error       (1'b0)
  );

  always #(PCLK_HALF) apb_clk = ~apb_clk;
  always #(CORE_HALF) clk_core = ~clk_core;

  always @(posedge clk_core) begin
    if (reg_access) accesses++;
  end

  task automatic fail(string message);
    $display("VIEW GLITCH FAIL %s", message);
    failures++;
  endtask

  task automatic pclk_edges(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // Both flops of the APB side's core-reset synchronizer change just after a pclk edge
  task automatic apb_view(logic first_n, logic seen_n);
    @(posedge apb_clk);
    #100;
    core_first_n = first_n;
    core_rst_seen_n = seen_n;
  endtask

  task automatic core_pulse(int cycles);
    @(posedge clk_core);
    #1;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #1;
    core_rst_n = 1'b1;
  endtask

  // SLOT write that starts at the next pclk edge
  task automatic slot_write(output bit error, output int served);
    int start_count;
    start_count = accesses;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_SLOT;
    apb_pwdata = 32'd35;
    do @(posedge apb_clk); while (!apb_pready);
    error = apb_pslverr;
    #100;
    apb_psel = 1'b0;
    served = accesses - start_count;
  endtask

  bit error;
  int served;

  initial begin
    // Both domains in reset, the view up for long enough
    pclk_edges(4);
    apb_rst_n = 1'b1;
    pclk_edges(2);
    core_rst_n = 1'b1;
    pclk_edges(2);
    apb_view(1'b1, 1'b0);
    apb_view(1'b1, 1'b1);
    pclk_edges(2);

    // A plain transfer is served once
    slot_write(error, served);
    if (error || served != 1)
      fail($sformatf("transfer after the first reset: pslverr %b, served %0d times", error, served));

    // A short core reset that the APB side sees late
    fork
      core_pulse(3);
      begin
        apb_view(1'b0, 1'b1);
        apb_view(1'b0, 1'b0);
        apb_view(1'b1, 1'b0);
      end
    join

    // A second short reset falls before the fourth pclk edge and is over before it
    #(PCLK_HALF);
    core_pulse(3);

    // At the fourth edge the first plain flop falls 100 ps before the second rises, around a
    // clk_core edge, so the view is high for 100 ps and the synchronizer's first stage takes it
    @(posedge apb_clk);
    @(negedge clk_core);
    #(CORE_HALF - 40.0);
    core_first_n = 1'b0;
    #100;
    core_rst_seen_n = 1'b1;

    // A transfer at the fifth edge raises its request in the one cycle without a view, and the
    // view of the second reset cuts it at the sixth
    fork
      slot_write(error, served);
      begin
        apb_view(1'b0, 1'b0);
        apb_view(1'b1, 1'b0);
        apb_view(1'b1, 1'b1);
      end
    join
    if (!error)
      fail("transfer between the resets ended without pslverr");
    if (served != 0)
      fail($sformatf("transfer between the resets was served %0d times by a core that saw only a glitch of its view",
                     served));

    // The core still serves a later transfer
    pclk_edges(2);
    slot_write(error, served);
    if (error || served != 1)
      fail($sformatf("transfer after the second reset: pslverr %b, served %0d times", error, served));

    if (failures == 0)
      $display("VIEW GLITCH PASS");
    $finish;
  end

  initial begin
    #(2000 * PCLK_HALF);
    fail("timed out");
    $finish;
  end

endmodule
