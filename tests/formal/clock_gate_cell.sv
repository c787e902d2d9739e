// The clock gate cell as a plain wire, for the property proofs alone. The registers that the
// proofs observe are on the ungated clock, so the gates' enables take no part in them.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
