// Four-state run with both resets held, then released, and no traffic.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real APB_PERIOD = 10.0;
  real core_period = 0.889;
  initial void'($value$plusargs("period_ns=%f", core_period));

  logic         clk_core = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         presetn = 1'b1;
  logic [7:0]   in_valid = '0;
  logic [7:0]   in_sof = '0;
  logic [191:0] in_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  wire [7:0]    out_valid;
  wire [7:0]    out_sof;
  wire [191:0]  out_data;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [15:0]   scan_out;

  brazos_swm dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .in_valid    (in_valid),
    .in_sof      (in_sof),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_data    (out_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(core_period / 2) clk_core = ~clk_core;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  // Edges since the reset fall
  int core_edges = 0;
  int apb_edges = 0;

  always @(posedge clk_core) core_edges <= core_edges + 1;
  always @(posedge pclk) apb_edges <= apb_edges + 1;

  // Last unknown sample of each group
  // Groups are sampled at the falling edge of each clock, so every value that
  // a rising edge launched has settled. -1 means never unknown. Icarus 13
  // returns true for $isunknown of a concatenation even when every bit is
  // known, so the tests use the XOR reduction, which is X for any X or Z bit.
  int core_unknown_edge = -1;
  int apb_unknown_edge = -1;
  int scan_unknown_core_edge = -1;
  int scan_unknown_apb_edge = -1;
  int samples = 0;
  int unknown_after_release = 0;
  int busy_samples = 0;
  bit released = 1'b0;

  task automatic sample();
    samples++;
    if ((^{out_valid, out_sof}) === 1'bx) begin
      core_unknown_edge = core_edges;
    end
    if ((^{apb_pready, apb_pslverr}) === 1'bx) begin
      apb_unknown_edge = apb_edges;
    end
    if ((^scan_out) === 1'bx) begin
      scan_unknown_core_edge = core_edges;
      scan_unknown_apb_edge = apb_edges;
    end
    if (released && (^{out_valid, out_sof, apb_pready, apb_pslverr, scan_out}) === 1'bx) begin
      unknown_after_release++;
    end
    if ((|out_valid) === 1'b1 || (|out_sof) === 1'b1 || apb_pready === 1'b1 || apb_pslverr === 1'b1) begin
      busy_samples++;
    end
  endtask

  function automatic int unknown_bits(logic [15:0] value);
    int mask = 0;
    for (int i = 0; i < 16; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        mask |= 1 << i;
      end
    end
    return mask;
  endfunction

  always @(negedge clk_core) sample();
  always @(negedge pclk) sample();

  int reset_apb_cycles;
  int frames;

  initial begin
    if (!$value$plusargs("reset_apb_cycles=%d", reset_apb_cycles)) begin
      reset_apb_cycles = 8;
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 4;
    end

    // Reset held, clocks running
    // Both resets fall before the first clock edge, so every edge counts.
    #(core_period / 8);
    rst_core_n = 1'b0;
    presetn = 1'b0;
    repeat (reset_apb_cycles) @(posedge pclk);
    #(APB_PERIOD / 4);
    $display("FIGURE scan_unknown_in_reset %0d", unknown_bits(scan_out));
    $display("FIGURE reset_core_edges %0d", core_edges);
    $display("FIGURE reset_apb_edges %0d", apb_edges);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;

    // Frames with no traffic
    repeat (64 * frames) @(posedge clk_core);
    @(negedge pclk);
    #(APB_PERIOD / 4);

    $display("FIGURE frames_after_release %0d", frames);
    $display("FIGURE samples %0d", samples);
    $display("FIGURE core_known_after %0d", core_unknown_edge + 1);
    $display("FIGURE apb_known_after %0d", apb_unknown_edge + 1);
    $display("FIGURE scan_known_after_core %0d", scan_unknown_core_edge + 1);
    $display("FIGURE scan_known_after_apb %0d", scan_unknown_apb_edge + 1);
    $display("FIGURE scan_unknown_at_end %0d", unknown_bits(scan_out));
    $display("FIGURE unknown_after_release %0d", unknown_after_release);
    $display("FIGURE busy_samples %0d", busy_samples);
    $display("FIGURE end");
    $finish;
  end

endmodule
