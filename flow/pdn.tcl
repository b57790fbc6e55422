# Power grid

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring in the 40 um band between the pads and the core, on the two top metals.
# pdngen lays the first net named by -starts_with innermost, so VSS goes first to put
# VDD outside. Each VDD pad strap then ends on the outer ring without crossing VSS.
# flow/pdn_pads.tcl joins the ring to the core supply pads after pdngen.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {12.0 12.0} -spacings {4.0 4.0} \
  -core_offsets {6.0 6.0} -starts_with GROUND

# Cell rails on Metal1, joined straight up to vertical TopMetal1 straps, which cross
# horizontal TopMetal2 straps.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 25.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.0 -offset 25.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across the Metal4 VDD!, VDDARRAY! and VSS! pins, joined up to
# the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Process monitor: its own Metal5 stripes, joined from TopMetal1.
define_pdn_grid -name pmon -macro -cells fsc_pmon -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid pmon -layers {Metal5 TopMetal1}
