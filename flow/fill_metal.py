"""Metal fill with a closer tile distance than the kit's default."""
# Usage: klayout -n sg13g2 -zz -r flow/fill_metal.py -rd distances=M2,M3,M4,M5 -rd output_file=OUT IN
# The kit's Metal fill macro takes its tile distances from a dialog, which batch mode
# never shows, and its defaults of 1.5 to 2.0 um left 23 windows of the routed core
# below the 25% density on Metal2 to Metal5. A run-time copy of the macro with the
# distances given here (um, Metal2 to Metal5) fills the metals, and the kit's TopMetal
# macro runs unchanged.
# pylint: disable=import-error,undefined-variable
import os
import pathlib
import re
import sys

import pya

macros = pathlib.Path(os.environ['PDK_ROOT']) / os.environ['PDK'] / 'libs.tech/klayout/tech/macros'

try:
    tile_distances = [float(value) for value in distances.split(',')]
    target = output_file
except NameError:
    print('fill_metal: give -rd distances=M2,M3,M4,M5 and -rd output_file=PATH')
    sys.exit(1)
if len(tile_distances) != 4 or min(tile_distances) < 0.42:
    print(f'fill_metal: need four distances of at least the 0.42 um fill spacing, got {distances}')
    sys.exit(1)

# Write the macro copy beside the output
source = (macros / 'sg13g2_filler_Metal.lym').read_text()
copy = source
for layer, tile_distance in zip(range(2, 6), tile_distances):
    copy, count = re.subn(rf"('distance_m{layer}' => )[0-9.]+", rf'\g<1>{tile_distance}', copy)
    if count != 1:
        print(f'fill_metal: found {count} Metal{layer} distances in the kit macro, expected 1')
        sys.exit(1)
copy_path = pathlib.Path(target).with_suffix('.fill_metal.lym')
copy_path.write_text(copy)

# Fill the metals, then the top metals
print(f'fill_metal: Metal1 to Metal5, Metal2 to Metal5 tiles {distances} um apart')
pya.Macro(str(copy_path)).run()
print('fill_metal: TopMetal1 and TopMetal2')
pya.Macro(str(macros / 'sg13g2_filler_TopMetal.lym')).run()

pya.CellView.active().layout().write(target)
copy_path.unlink()
print(f'fill_metal: wrote {target}')
