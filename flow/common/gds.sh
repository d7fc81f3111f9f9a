#!/bin/bash
# Usage: gds.sh DESIGN DEF OUT_GDS "LEF files" "GDS files"
set -eo pipefail
design=$1
def=$2
out=$3
lefs=$4
gds_files=$5
platform=$FLOW_HOME/platforms/asap7

# LAYER TECHNOLOGY
# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written there.
lyt=$(dirname "$def")/klayout.lyt
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" --output "$lyt" \
  --lef-files $lefs --reference-dir "$(dirname "$def")"

# MERGE
# The register files and SRAMs are abstracts with no layout of their own.
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$design" -rd in_def="$def" -rd in_files="$gds_files" -rd seal_file="" \
  -rd out_file="$out" -rd tech_file="$lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
