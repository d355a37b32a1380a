source flow/kit.tcl
read_stage scan

# supplies
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows and the block's pins on TopMetal1; the logic channel gets Metal5
# stripes only where the drop calls for them, since its Metal5 carries the
# clock trunk and the long buses
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 21.2 -pitch 50.4 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# the SRAMs' supply pins run upright on Metal4: cross them with Metal5
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -spacing 16.0 -pitch 40.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -floorplanning -net VDD
check_power_grid -floorplanning -net VSS

write_stage pdn
