# the derivative's settings with the north pads spread over their whole row, as equal slots of the longer edge
# would put them: the floorplan check must find pads in the north edge's east quarter
source derivative/log2k/settings.tcl
set pad_row_share(north) 1.0
