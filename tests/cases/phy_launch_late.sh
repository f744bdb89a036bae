#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/../.."
work=${BENCH_CASE_DIR:-build/bench_cases}/phy_launch_late
test=${BENCH_CASE_TEST:-latency}
mkdir -p "$work"

# KIT CELLS UNDER THE NAMES THE RTL USES
# Built on the kit's models, which rest on UDPs and specify blocks, the bench under Verilator sees the first PREA
# one cycle early and fails. The cells of the RTL's wrappers are therefore modelled here from their Liberty
# functions.
cat > "$work/cells.sv" <<'EOF'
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
EOF

# BUILD
files=$(python3 -c 'import json; design = json.load(open("designs/vsc_vault.json")); print(" ".join(design["files"] + design["bench"]["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --top-module vsc_tb --Mdir "$work/obj" -o bench -j 4 "$work/cells.sv" $files > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; echo "FAIL phy_launch_late: the bench did not build"; exit 1; }

# RUNS
# One test runs with the PHY as it is and with every launch one CK_CMD period late. The first run must pass, and
# the second must fail on the read-data phase assertions.
"$work/obj/bench" +test=$test +period_ns=1.1765 > "$work/good.log" 2>&1 || true
"$work/obj/bench" +test=$test +phy_launch_late +period_ns=1.1765 > "$work/late.log" 2>&1 || true
grep -H "^CHECK dfi_read_data_on_ck_dat_edges" "$work/good.log" "$work/late.log" || true

if ! grep -q "^BENCH PASS$" "$work/good.log" || grep -q "^BENCH FAIL" "$work/good.log"; then
  echo "FAIL phy_launch_late: the bench fails with the PHY on time (see $work/good.log)"
  exit 1
fi
if grep -q "^BENCH PASS$" "$work/late.log" || ! grep -q "^BENCH FAIL" "$work/late.log"; then
  echo "FAIL phy_launch_late: the bench passed a PHY that launches between CK_DAT edges"
  exit 1
fi
launch=$(grep -c "DFI read data changed in a cycle that does not start at a CK_DAT edge" "$work/late.log" || true)
capture=$(grep -c "DFI read data taken at a CK_DAT edge is not what was launched" "$work/late.log" || true)
if [ "$launch" -eq 0 ] || [ "$capture" -eq 0 ] || ! grep -q "^CHECK dfi_read_data_on_ck_dat_edges FAIL" "$work/late.log"; then
  echo "FAIL phy_launch_late: the run failed, but not on both read-data phase assertions (see $work/late.log)"
  exit 1
fi
echo "PASS phy_launch_late: the bench refused the late PHY ($launch launch and $capture capture errors printed)"
