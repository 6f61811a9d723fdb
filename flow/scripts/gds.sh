#!/bin/sh
# GDS stream

set -eu
level=$1
build=build/$level
kit=$FLOW_HOME/platforms/asap7

# Name the layouts
# The register files and SRAMs have no layout in the kit, so their cells stay
# empty in the stream and are checked as black boxes.
lefs="$kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
gds="$kit/gds/asap7sc7p5t_28_L_220121a.gds $kit/gds/asap7sc7p5t_28_R_220121a.gds $kit/gds/asap7sc7p5t_28_SL_220121a.gds"
for macro in $(echo "source flow/config/$level.tcl; puts \$macros" | tclsh); do
  lefs="$lefs $kit/lef/$macro.lef"
done
if [ "$level" = ieper_dec ]; then
  lefs="$lefs build/lane_views/dec_lane.lef"
  gds="$gds build/dec_lane/6_final.gds"
fi

# Write the layer technology
# Its LEF paths count from the DEF's folder, and a GDS streamed from elsewhere
# loses its vias with only a warning.
echo "gds: writing $build/klayout.lyt"
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $kit/KLayout/asap7.lyt \
  --output $build/klayout.lyt \
  --lef-files $lefs \
  --reference-dir $build

# Stream the final DEF with the cell layouts
echo "gds: streaming $build/6_final.gds"
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name=$level \
  -rd in_def=$build/6_final.def \
  -rd in_files="$gds" \
  -rd seal_file="" \
  -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/klayout.lyt \
  -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
test -s $build/6_final.gds
echo "gds: done"
