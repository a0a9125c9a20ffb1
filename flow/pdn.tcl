# ----------------------------------------------------------------------------
# pdn.tcl
# Core ring, straps, rails and SRAM grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage scan

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}      -power
add_global_connection -net VSS   -pin_pattern {^VSS$}      -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}     -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}     -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}      -power
add_global_connection -net VSS   -pin_pattern {^vss$}      -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}    -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}    -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}

# The ring is fed from the three vdd and three vss pads
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring

add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4, so Metal5 straps cross each macro
# and join the TopMetal1 straps of the core grid above it
define_pdn_grid -name sram_grid -macro -cells $sram_cells -voltage_domains CORE \
  -orient {R0 MX} -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
  -spacing $sram_strap_spacing -pitch $sram_strap_pitch -offset 2.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
