# Top grid

# Lay rails, upright straps in the bands and channels, and cross straps over the slices
define_pdn_grid -name core_grid -voltage_domains CORE -pins $cross_strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core_grid -layer $cross_strap_layer -width $cross_strap_width -pitch $cross_strap_pitch -offset $cross_strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]
add_pdn_connect -grid core_grid -layers [list $strap_layer $cross_strap_layer]

# Join each slice's supply pins from the cross straps
define_pdn_grid -name slice_grid -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slice_grid -layers [list $strap_layer $cross_strap_layer]
