# Spare islands on the placed tile, then release 1.2's scan chains

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# First placement
global_placement -density $::env(PLACE_DENSITY) -skip_io

# Island points
# A 20 um grid over the core, leaving out the points in the notch, where the sensor and its halo stand.
set core [$block getCoreArea]
set pitch $::env(SPARE_GRID)
set sensor [[$block findInst u_sensor] getBBox]
set halo [expr {round($::env(TILE_HALO) * $dbu)}]
set ::spare_points {}
for {set y [expr {$pitch / 2.0}]} {$y * $dbu < [$core yMax]} {set y [expr {$y + $pitch}]} {
  for {set x [expr {$pitch / 2.0}]} {$x * $dbu < [$core xMax]} {set x [expr {$x + $pitch}]} {
    if {$x * $dbu >= [$sensor xMin] - $halo && $y * $dbu >= [$sensor yMin] - $halo} {
      continue
    }
    lappend ::spare_points [list $x $y clk]
  }
}
if {[llength $::spare_points] != $::env(SPARE_ISLANDS)} {
  utl::error FLW 933 "[llength $::spare_points] island points on the grid, $::env(SPARE_ISLANDS) expected."
}
source $::env(SPARE_FLOW_DIR)/islands.tcl

# Chains
# The chains' own placement runs again with the islands fixed, and takes their flops into the bands.
source $::env(TILE_POWER_FLOW_DIR)/scan_stitch.tcl
