#!/usr/bin/env bash
# Seal ring and fill

# Usage: flow/seal_and_fill.sh GDS DIE_WIDTH DIE_HEIGHT DEF
# Adds the kit's seal ring and fill to the top cell of GDS in place, with no fill over
# the process monitor, whose layout the test group merges later. The kit's scripts want
# PDK and KLAYOUT_PATH set and the sg13g2 technology loaded.
set -euo pipefail
gds=$1
die_width=$2
die_height=$3
def=$4

kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$kit
sealed=${gds%.gds}_sealed.gds
filled=${gds%.gds}_filled.gds

# Add the seal ring along the die edge. The seal ring cell takes its width along y, so
# the die's height goes in as its width.
echo "seal_and_fill: seal ring of $die_width x $die_height um"
klayout -n sg13g2 -zz -r "$kit/tech/scripts/sealring.py" \
  -rd width="$die_height" -rd height="$die_width" -rd input="$gds" -rd output="$sealed"
echo "seal_and_fill: seal ring done at $SECONDS s"

# Keep the fill off the monitor
size=$(awk '/^MACRO fsc_pmon/ {found = 1} found && $1 == "SIZE" {print $2, $4; exit}' views/fsc_pmon.lef)
box=$(awk -v size="$size" '/- u_core.u_pmon fsc_pmon/ {
  split(size, edge, " "); x = $7 / 1000; y = $8 / 1000; print x, y, x + edge[1], y + edge[2]}' "$def")
if [[ -z $size || -z $box ]]; then
  echo "seal_and_fill: no size for fsc_pmon in views/fsc_pmon.lef or no u_core.u_pmon in $def"
  exit 1
fi
${PYTHON_EXE:-python3} flow/fill_keepout.py "$sealed" $box

# Fill Activ and GatPoly with the kit's tiles between the cells. The kit's own script for
# these two layers flattens every cell and had not ended after 16 minutes at 19 GB here,
# so it fills the metals only.
echo "seal_and_fill: Activ and GatPoly fill between the cells"
${PYTHON_EXE:-python3} flow/fill_active.py "$sealed"
echo "seal_and_fill: Activ and GatPoly fill done at $SECONDS s"
echo "seal_and_fill: metal fill on Metal1 to Metal5 and the top metals"
klayout -n sg13g2 -zz -r flow/fill_metal.py -rd distances=0.5,0.8,1.0,1.0 -rd output_file="$filled" "$sealed"
echo "seal_and_fill: metal fill done at $SECONDS s"

mv "$filled" "$gds"
rm -f "$sealed"
echo "seal_and_fill: wrote $gds"
