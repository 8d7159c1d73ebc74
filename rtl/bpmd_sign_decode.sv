// Add-subtract control of one transmit

module bpmd_sign_decode #(
  parameter int TRANSMIT = 0
) (
  input  logic [1:0] slot,
  output logic       subtract
);

  localparam logic [1:0] CODE_ROW = 2'(TRANSMIT);

  // Take the parity of the row and slot bits
  assign subtract = ^(CODE_ROW & slot);

endmodule
