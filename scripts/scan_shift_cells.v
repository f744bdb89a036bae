`timescale 1ns / 1ps

// The kit's flop models switch QN in the same time step as CLK. A flop a few clock buffers deeper in the tree
// than its predecessor would then take the new bit, so each scan flop drives QN 100 ps after the edge.

module SDFHx1_delayed (output QN, input D, input SE, input SI, input CLK);
  wire model_qn;
  SDFHx1_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = model_qn;
endmodule

module SDFHx2_delayed (output QN, input D, input SE, input SI, input CLK);
  wire model_qn;
  SDFHx2_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = model_qn;
endmodule

module SDFHx3_delayed (output QN, input D, input SE, input SI, input CLK);
  wire model_qn;
  SDFHx3_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = model_qn;
endmodule

module SDFHx4_delayed (output QN, input D, input SE, input SI, input CLK);
  wire model_qn;
  SDFHx4_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = model_qn;
endmodule

module SDFLx1_delayed (output QN, input D, input SE, input SI, input CLK);
  wire model_qn;
  SDFLx1_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = model_qn;
endmodule

module SDFLx2_delayed (output QN, input D, input SE, input SI, input CLK);
  wire model_qn;
  SDFLx2_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = model_qn;
endmodule

module SDFLx3_delayed (output QN, input D, input SE, input SI, input CLK);
  wire model_qn;
  SDFLx3_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = model_qn;
endmodule

module SDFLx4_delayed (output QN, input D, input SE, input SI, input CLK);
  wire model_qn;
  SDFLx4_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = model_qn;
endmodule
