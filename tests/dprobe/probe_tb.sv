// Probe bench for the bank pair distance. It loads a map into the shadow page
// behind the macros, swaps it in over APB and runs tagged traffic, then logs
// every input bank read and output bank write at the macro pins.
`timescale 1ps/1ps
module probe_tb;
  import swm_pkg::*;

  localparam int FRAMES = 6;

  logic                          clk_core = 1'b0;
  logic                          pclk = 1'b0;
  logic                          rst_core_n = 1'b0;
  logic                          presetn = 1'b0;
  logic [PORTS-1:0]              in_valid = '0;
  logic [PORTS-1:0]              in_sof = '0;
  logic [PORTS*SAMPLE_WIDTH-1:0] in_data = '0;
  logic [PORTS-1:0]              out_valid;
  logic [PORTS-1:0]              out_sof;
  logic [PORTS*SAMPLE_WIDTH-1:0] out_data;
  logic                          apb_psel = 1'b0;
  logic                          apb_penable = 1'b0;
  logic                          apb_pwrite = 1'b0;
  logic [11:0]                   apb_paddr = '0;
  logic [31:0]                   apb_pwdata = '0;
  logic [31:0]                   apb_prdata;
  logic                          apb_pready;
  logic                          apb_pslverr;
  logic [15:0]                   scan_out;

  int                            log_file;
  int                            edge_count = 0;
  bit                            logging = 1'b0;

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
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // Clocks
  int core_period_ps = 889;
  initial void'($value$plusargs("period_ps=%d", core_period_ps));

  always begin
    #(core_period_ps / 2) clk_core = 1'b1;
    #(core_period_ps - core_period_ps / 2) clk_core = 1'b0;
  end

  always begin
    #5000 pclk = ~pclk;
  end

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
  end

  // Map: every output takes every input eight times a frame
  function automatic logic [MAP_WIDTH-1:0] map_word(input int t);
    logic [MAP_WIDTH-1:0] word;
    word = '0;
    for (int k = 0; k < PORTS; k++) begin
      word[IN_ADDR_BASE + SLOT_BITS * k +: SLOT_BITS] = SLOT_BITS'((5 * t + 3 * k) % SLOTS);
      word[XBAR_SEL_BASE + PORT_BITS * k +: PORT_BITS] = PORT_BITS'((k + t) % PORTS);
      word[OUT_ADDR_BASE + SLOT_BITS * k +: SLOT_BITS] = SLOT_BITS'((9 * t + k) % SLOTS);
      word[GAIN_BASE + 2 * COEF_WIDTH * k +: COEF_WIDTH] = COEF_WIDTH'(1 << (COEF_WIDTH - 2));
    end
    return word;
  endfunction

  // Sample tag: port, frame and slot in I, a check pattern in Q
  function automatic logic [SAMPLE_WIDTH-1:0] tag(input int port, input int frame, input int slot);
    logic [PART_WIDTH-1:0] i_part;
    i_part = PART_WIDTH'((port << 9) | ((frame % 8) << 6) | slot);
    return {i_part, ~i_part};
  endfunction

  // APB transfer
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #100;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #100;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (!apb_pready);
    if (apb_pslverr) begin
      $display("probe: APB write to %h refused", address);
      $fatal(1);
    end
    #100;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Pin log
  // A read is logged one edge late, when its data is at the macro output, with
  // the internal slot that the frame timer gave it.
  logic [SLOT_BITS-1:0]       read_internal_slot;
  logic                       read_issued [PORTS];
  logic                       read_half [PORTS];
  logic [BANK_WIDTH-1:0]      in_rdata [PORTS];
  logic                       in_ren [PORTS];
  logic [SLOT_BITS-1:0]       in_slot [PORTS];
  logic                       out_wen [PORTS];
  logic [5:0]                 out_waddr [PORTS];
  logic [BANK_WIDTH-1:0]      out_wdata [PORTS];
  logic [BANK_WIDTH-1:0]      out_wmask [PORTS];

  for (genvar k = 0; k < PORTS; k++) begin : g_pins
    assign in_rdata[k] = dut.u_in_bank[k].u_ram.u_macro.rdata_out;
    assign in_ren[k] = dut.u_in_bank[k].u_ram.u_macro.ren_in;
    assign in_slot[k] = dut.u_in_bank[k].read_slot;
    assign out_wen[k] = dut.u_out_bank[k].u_ram.u_macro.wen_in;
    assign out_waddr[k] = dut.u_out_bank[k].u_ram.u_macro.waddr_in;
    assign out_wdata[k] = dut.u_out_bank[k].u_ram.u_macro.wdata_in;
    assign out_wmask[k] = dut.u_out_bank[k].u_ram.u_macro.wmask_in;
  end

  always @(posedge clk_core) begin
    if (logging) begin
      for (int k = 0; k < PORTS; k++) begin
        if (read_issued[k]) begin
          $fdisplay(log_file, "R %0d %0d %0d %h", edge_count - 1, k, read_internal_slot,
                    read_half[k] ? in_rdata[k][BANK_HALF +: SAMPLE_WIDTH] : in_rdata[k][0 +: SAMPLE_WIDTH]);
        end
        if (out_wen[k]) begin
          $fdisplay(log_file, "W %0d %0d %0d %h", edge_count, k,
                    {out_waddr[k][4:0], out_wmask[k][BANK_HALF]},
                    out_wmask[k][BANK_HALF] ? out_wdata[k][BANK_HALF +: SAMPLE_WIDTH] : out_wdata[k][0 +: SAMPLE_WIDTH]);
        end
      end
    end
    read_internal_slot <= dut.u_frame_timer.in_read_slot;
    for (int k = 0; k < PORTS; k++) begin
      read_issued[k] <= in_ren[k];
      read_half[k] <= in_slot[k][0];
    end
  end

  // Run
  initial begin
    string log_name;
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "dprobe.log";
    end
    log_file = $fopen(log_name, "w");
    $fdisplay(log_file, "D %0d", PAIR_DELAY);

    // The macro controls are unknown until the reset reaches them, which
    // clears the model arrays, so the map is loaded once reset holds them low.
    #30000;
    for (int t = 0; t < SLOTS; t++) begin
      logic [MAP_WIDTH-1:0] word;
      word = map_word(t);
      dut.u_map.g_page[1].u_low.u_macro.mem[t] = word[MAP_LOW_WIDTH-1:0];
      dut.u_map.g_page[1].u_high.u_macro.mem[t] = word[MAP_WIDTH-1:MAP_LOW_WIDTH];
    end
    rst_core_n = 1'b1;
    presetn = 1'b1;
    #60000;
    apb_write(12'h014, 32'd4);

    logging = 1'b1;
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        @(posedge clk_core);
        #50;
        for (int k = 0; k < PORTS; k++) begin
          in_data[SAMPLE_WIDTH * k +: SAMPLE_WIDTH] = tag(k, frame, slot);
        end
        in_valid = '1;
        in_sof = {PORTS{slot == 0}};
      end
    end
    @(posedge clk_core);
    #50;
    in_valid = '0;
    in_sof = '0;
    in_data = '0;
    repeat (2 * SLOTS) @(posedge clk_core);
    logging = 1'b0;
    @(posedge clk_core);
    $fclose(log_file);
    $finish;
  end

endmodule
