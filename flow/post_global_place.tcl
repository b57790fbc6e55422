# After global placement

# Move the reset release copies into their regions.
source flow/reset_place.tcl

# Stitch the scan chains and add the spare cells by the placed flip-flops.
source flow/scan_stitch.tcl
source flow/spare_cells.tcl
