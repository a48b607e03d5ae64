// Open clock gate for the egress proof

// The proof steps every register in each cycle, so the gate passes the clock, and the proof compares its enable
// between the two designs in place of the gated edges.
module cfa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
