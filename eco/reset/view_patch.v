// Logic that the reset-view change adds to a core-reset release's netlist.
// Flop outputs come in as QN, since every flop of the layout has QN only.
// view0_d and seen_d are the nets on those flops' D pins today, and the
// *_new outputs take the pins over.
module view_patch (
  // View into clk_core
  input  logic view0_d,
  input  logic first_plain_qn,
  output logic view0_new,

  // View at two edges in a row
  input  logic view1_qn,
  input  logic last_qn,
  input  logic seen_qn,
  input  logic seen_d,
  output logic last_d,
  output logic seen_new
);

  assign view0_new = view0_d & first_plain_qn;
  assign last_d = ~view1_qn;

  // The old next state of the flag already holds the reset and the view, so
  // the flag now only has to wait for the view at the last edge too.
  assign seen_new = seen_d & (~seen_qn | ~last_qn);

endmodule
