# Slice grid

# Lay rails, and straps that carry the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]

# Cross each SRAM's upright supply pins with straps
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer $sram_strap_layer -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram_grid -layers [list $sram_strap_layer $strap_layer]
