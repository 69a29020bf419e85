#!/bin/bash
# Stream a level's final DEF to GDS with KLayout, merging the cells' layouts
# Usage: stream.sh LEVEL_DIR DESIGN "EXTRA LEFS" "EXTRA GDS"
set -euo pipefail

level_dir=$1
design=$2
extra_lefs=$3
extra_gds=$4
platform=$FLOW_HOME/platforms/asap7

# KLayout finds the .lyt's LEF files relative to the DEF's folder, so the
# technology file is written beside the DEF.
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
lefs="$lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $extra_lefs"
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $level_dir/klayout.lyt \
  --lef-files $lefs \
  --reference-dir $level_dir

# RVT comes only from the hold swaps of the timing ECO
cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
cells="$cells $platform/gds/asap7sc7p5t_28_R_220121a.gds $extra_gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=$design \
  -rd in_def=$level_dir/final.def \
  -rd in_files="$cells" \
  -rd seal_file= \
  -rd out_file=$level_dir/final.gds \
  -rd tech_file=$level_dir/klayout.lyt \
  -rd layer_map= \
  -r $FLOW_HOME/util/def2stream.py
