# Block outline

set slice_count 4
set die_aspect 1.5
set west_band_width 350.0
set east_band_width 150.0
set slice_channel 40.0
set slice_stack_margin 40.0
