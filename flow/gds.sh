#!/bin/bash
# Streams a level's final DEF to GDS with the cells' layouts merged in.
set -euo pipefail

level=$1
build=build/flow_$level
platform=$FLOW_HOME/platforms/asap7
lefs=($platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)
gds=($platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)
if [ "$level" = vsc_top ]; then
  lefs+=($platform/lef/fakeram7_64x256.lef $PWD/build/flow_vsc_vault/vsc_vault.lef)
  gds+=($PWD/build/flow_vsc_vault/6_final.gds)
fi

# LAYER TECHNOLOGY
# KLayout reads the LEF paths relative to the DEF's folder, so the technology file is written for that folder.
"$PYTHON_EXE" $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files "${lefs[@]}" --reference-dir $build

# MERGE
# The SRAM macros have an abstract only, so their cells stay empty in the stream.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$level -rd in_def=$build/6_final.def \
  -rd in_files="${gds[*]}" -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$build/klayout.lyt \
  -rd layer_map= -r $FLOW_HOME/util/def2stream.py

# DATABASE SEGMENTS
WIRE_DB=$build/6_final.odb WIRE_SHAPES=$build/6_final_wires.txt openroad -exit -no_init -no_splash -threads 1 \
  flow/wire_shapes.tcl
"$PYTHON_EXE" flow/gds_wires.py $build/6_final.gds $build/6_final_wires.txt
