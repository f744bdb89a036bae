// Simulation model of the fakeram7_64x256 macro.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  reg [255:0] memory [0:63];

  // Read data is registered at the edge. A write returns the old word and an idle cycle
  // leaves the output unknown, as the kit's Liberty view and its other fakeram models do.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
