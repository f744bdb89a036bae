// Kit cells under the names that the RTL's wrappers use, modelled from their Liberty functions, for the bench cases
// under Verilator. The kit's own Verilog models rest on UDPs and specify blocks.
module AO22x2_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module INVx1_ASAP7_75t_L (output Y, input A);
  assign Y = !A;
endmodule
module DFFHQNx1_ASAP7_75t_L (output logic QN, input CLK, input D);
  always_ff @(posedge CLK) QN <= !D;
endmodule
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
