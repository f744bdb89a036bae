// Syndrome decode and single-bit correction of one 72-bit beat.
module vsc_secded_dec
  import vsc_secded_pkg::*;
(
  input  logic [71:0] beat,
  output logic [63:0] data,
  output logic corrected,
  output logic uncorrectable
);

  logic [7:0] recomputed;
  logic [7:0] syndrome;
  logic [63:0] flip;
  logic [7:0] check_flip;

  vsc_secded_enc u_recompute (
    .data(beat[63:0]),
    .check(recomputed)
  );

  assign syndrome = beat[71:64] ^ recomputed;

  // SYNDROME MATCH
  for (genvar j = 0; j < 64; j++) begin : g_data
    assign flip[j] = syndrome == SECDED_COLUMN[8 * j +: 8];
  end

  // A syndrome of one bit points at a check bit, so the data are used as read
  for (genvar i = 0; i < 8; i++) begin : g_check
    assign check_flip[i] = syndrome == 8'(1 << i);
  end

  assign data = beat[63:0] ^ flip;
  assign corrected = |flip || |check_flip;
  assign uncorrectable = syndrome != 8'd0 && !corrected;

endmodule
