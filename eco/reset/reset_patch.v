// Logic that the core-reset change adds to a release's netlist. Flop outputs
// come in as QN, since every flop of the layout has QN only, and armed_d is
// the net that drives the armed flop's D pin today. armed_new drives that pin
// instead, and the *_d outputs drive the three new flops.
module reset_patch (
  // Resets
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic core_plain_qn,
  input  logic core_seen_plain_qn,

  // Core side of the handshake
  input  logic armed_qn,
  input  logic armed_d,
  output logic armed_new,

  // New flops
  input  logic view0_qn,
  input  logic view1_qn,
  input  logic seen_qn,
  output logic view0_d,
  output logic view1_d,
  output logic seen_d
);

  logic core_rst_n;
  logic core_in_reset;
  logic reset_view;
  logic reset_view_seen;

  assign core_rst_n = scan_mode ? rst_core_n : ~core_plain_qn;
  assign core_in_reset = ~(scan_mode ? rst_core_n : ~core_seen_plain_qn);

  // APB side's view of the core reset, into clk_core
  assign view0_d = core_in_reset;
  assign view1_d = ~view0_qn;
  assign reset_view = ~view1_qn;

  // Arming waits for that view
  // The old next state of armed already holds the reset and the request
  // seen low, so the flag only has to keep an unarmed core unarmed.
  assign reset_view_seen = ~seen_qn;
  assign seen_d = core_rst_n & (reset_view_seen | reset_view);
  assign armed_new = armed_d & (~armed_qn | reset_view_seen);

endmodule
