# PHASE_OFFSET out of reset at 0x155 in place of 0
s/^\(      phase_offset <= \)10'h0;/\110'h155;/
