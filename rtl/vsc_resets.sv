// Reset synchronizers and the first distribution stage.
module vsc_resets (
  input  logic clk,
  input  logic rst_cmd_n,
  input  logic rst_dat_n,
  input  logic rst_lnk_n,
  output logic cmd_reset,        // first stage, each unit registers its own copy
  output logic link_reset,       // link or command reset, first stage
  output logic vault_rst_cmd_n,  // second stage, to every vault
  output logic vault_rst_dat_n   // second stage, to every vault
);

  logic [2:0] synced_n;
  logic data_reset;

  // SYNCHRONIZERS
  vsc_sync #(
    .WIDTH(3)
  ) u_sync (
    .clk(clk),
    .d({rst_cmd_n, rst_dat_n, rst_lnk_n}),
    .q(synced_n)
  );

  // FIRST STAGE
  always_ff @(posedge clk) begin
    cmd_reset <= ~synced_n[2];
    data_reset <= ~synced_n[1];
    link_reset <= ~synced_n[0] | ~synced_n[2];
  end

  // VAULT PINS
  // The vault pins get the same stage count as the units' own copies, so every vault and
  // the top's divider see a reset on one CK_CMD edge.
  always_ff @(posedge clk) begin
    vault_rst_cmd_n <= ~cmd_reset;
    vault_rst_dat_n <= ~data_reset;
  end

endmodule
