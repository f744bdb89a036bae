// Check bits of one 64-bit beat.
module vsc_secded_enc
  import vsc_secded_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0] check
);

  for (genvar i = 0; i < 8; i++) begin : g_check
    assign check[i] = ^(data & SECDED_ROW[64 * i +: 64]);
  end

endmodule
