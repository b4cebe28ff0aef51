source $::env(FLOW_DIR)/setup.tcl
open_stage 3_scan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, whose met5 straps are also the block's supply pins at the west and east edges
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# the met5 straps cross the srams and land on their met4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

save_stage 4_pdn
