# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, SRAM pins crossed by Metal5

# supply nets
# The SRAM array supply joins VDD, as the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 carries the block's supply pins, and TopMetal2 stays free for the chip's straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -spacing [expr {$topmetal1_strap_pitch / 2 - $topmetal1_strap_width}] -offset [expr {$topmetal1_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supply pins are upright Metal4 bars, so Metal5 straps cross them and join TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -spacing [expr {$metal5_strap_pitch / 2 - $metal5_strap_width}] -offset [expr {$metal5_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
