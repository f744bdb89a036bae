#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=build/x_check
mkdir -p "$work"

# RTL FILES
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/vsc_top.json"))["files"]))')

# KIT CELLS UNDER THE NAMES THE RTL USES
# The kit's Verilog models exist only for RVT cells, so each LVT cell of the RTL's wrappers
# is mapped onto its RVT model, which has the same function.
cat > "$work/cells_lvt.v" <<'EOF'
module AO22x2_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
  AO22x2_ASAP7_75t_R model (.Y(Y), .A1(A1), .A2(A2), .B1(B1), .B2(B2));
endmodule
module INVx1_ASAP7_75t_L (output Y, input A);
  INVx1_ASAP7_75t_R model (.Y(Y), .A(A));
endmodule
module BUFx2_ASAP7_75t_L (output Y, input A);
  BUFx2_ASAP7_75t_R model (.Y(Y), .A(A));
endmodule
module HB4xp67_ASAP7_75t_L (output Y, input A);
  HB4xp67_ASAP7_75t_R model (.Y(Y), .A(A));
endmodule
module DFFHQNx1_ASAP7_75t_L (output QN, input CLK, input D);
  DFFHQNx1_ASAP7_75t_R model (.QN(QN), .CLK(CLK), .D(D));
endmodule
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
  ICGx1_ASAP7_75t_R model (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));
endmodule
EOF

# ELABORATE TO PLAIN VERILOG
# Icarus cannot read the RTL's SystemVerilog, so Yosys elaborates it first. Processes become
# multiplexers, which propagate an unknown select at least as far as the RTL's if statements.
cat > "$work/elaborate.ys" <<EOF
read_verilog -lib $work/cells_lvt.v
read_verilog -lib $FLOW_HOME/platforms/asap7/verilog/fakeram7_64x256.sv
read_slang $rtl --top vsc_top --ignore-assertions
hierarchy -top vsc_top
proc
bwmuxmap
opt_clean
write_verilog -noattr $work/vsc_top_elaborated.v
EOF
yosys -q -l "$work/elaborate.log" -s "$work/elaborate.ys"

# SIMULATE
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
iverilog -g2012 -gno-specify -o "$work/x_check.vvp" -s vsc_x_check \
  "$work/vsc_top_elaborated.v" "$work/cells_lvt.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tb/models/fakeram7_64x256.sv scripts/sim_x_check.sv
vvp -n "$work/x_check.vvp" "$@" | tee "$work/x_check.log"
grep -q "^X CHECK PASS" "$work/x_check.log"
