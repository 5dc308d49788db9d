# Block outline

set slice_count 4
set die_aspect 1.5
set slice_channel 40.0
set east_band_min_width 40.0
# Keep a channel free of cells between the west band and the stack. The bundle copies, the configuration that every
# slice takes, the scan links from slice to slice and the slices' clock run north and south beside the slices' west
# pins, and the halo alone left them too few tracks there.
set stack_west_channel 20.0

# Find the smallest die of the given aspect that holds each band's placement area around the slice stack. The west
# band runs the full height and the east band up to the north band, which lies above the stack from the west band
# to the east edge. The north band is split between its own modules in the west and the northeast modules in
# proportion to their areas, so that any room to spare is shared and the wires to the west band are not crowded.
proc size_outline {west_need north_need northeast_need east_need} {
  set stack_height [expr {$::slice_count * $::slice_height + ($::slice_count - 1) * $::slice_channel}]
  set stack_bottom [expr {$::core_margin_y + $::slice_halo}]
  set north_bottom [expr {$stack_bottom + $stack_height + $::slice_halo}]
  set east_width [expr {max($::east_band_min_width, $east_need / ($north_bottom - $::core_margin_y))}]
  set height [expr {ceil(($north_bottom + $::core_margin_y) / $::row_height) * $::row_height}]
  if {[info exists ::die_height_min]} {
    set height [expr {max($height, $::die_height_min)}]
  }
  while {1} {
    set width [expr {round($::die_aspect * $height / $::site_width) * $::site_width}]
    set band_height [expr {$height - 2 * $::core_margin_y}]
    set west_edge [expr {$::core_margin_x + $west_need / $band_height}]
    set stack_left [expr {ceil(($west_edge + $::stack_west_channel + $::slice_halo) / $::site_width) * $::site_width}]
    set east_edge [expr {$stack_left + $::slice_width + $::slice_halo}]
    set core_right [expr {$width - $::core_margin_x}]
    set north_height [expr {$height - $::core_margin_y - $north_bottom}]
    if {$north_height > 0 && $core_right - $east_edge >= $east_width
        && ($core_right - $west_edge) * $north_height >= $north_need + $northeast_need} {
      break
    }
    set height [expr {$height + $::row_height}]
  }
  set north_split [expr {$west_edge + ($core_right - $west_edge) * $north_need / ($north_need + $northeast_need)}]
  return [dict create width $width height $height west_edge $west_edge stack_left $stack_left \
    stack_bottom $stack_bottom north_bottom $north_bottom north_split $north_split east_edge $east_edge]
}
