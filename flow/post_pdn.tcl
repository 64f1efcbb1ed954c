# pdngen refuses to connect M7 straps beside routing obstructions (PDN-0179),
# so the reserved tracks are blocked once the grid stands.
source $::env(FLOORPLAN_DIR)/tracks.tcl
