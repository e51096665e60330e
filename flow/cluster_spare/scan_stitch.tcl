# Spare islands and revision pairs on the placed top, then release 1.0's scan chains

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# First placement
global_placement -density $::env(PLACE_DENSITY) -skip_io

# Strips
# The tile grid's outline, from the placed tiles, and the core around it
set grid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_tile_* [$inst getName]]} {
    set box [$inst getBBox]
    if {$grid eq ""} {
      set grid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $grid x1 y1 x2 y2
    set grid [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
lassign $grid grid_left grid_bottom grid_right grid_top
set core [$block getCoreArea]
set west_x [expr {([$core xMin] + $grid_left) / 2.0 / $dbu}]
set east_x [expr {([$core xMax] + $grid_right) / 2.0 / $dbu}]
set north_y [expr {([$core yMax] + $grid_top) / 2.0 / $dbu}]
set south_y [expr {([$core yMin] + $grid_bottom) / 2.0 / $dbu}]
set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set left [expr {[$core xMin] / double($dbu)}]

# Centre of the placed cells whose names match a pattern, with the database's escapes taken out
proc placed_centre {pattern} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 936 "No placed cells match $pattern."
  }
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Island points
# Evenly spread along each strip. The west island nearest the AHB-Lite slave moves beside it and takes its
# clock, hclk, so that a fix in the fabric has a flop of its own clock.
set ::spare_points {}
set west {}
for {set index 0} {$index < $::env(SPARE_WEST)} {incr index} {
  lappend west [list $west_x [expr {$bottom + ($index + 0.5) * $height / $::env(SPARE_WEST)}] clk]
}
lassign [placed_centre $::env(SPARE_HCLK_UNIT)] slave_x slave_y
set nearest 0
for {set index 1} {$index < [llength $west]} {incr index} {
  if {abs([lindex $west $index 1] - $slave_y) < abs([lindex $west $nearest 1] - $slave_y)} {
    set nearest $index
  }
}
lset west $nearest [list $slave_x $slave_y hclk]
lappend ::spare_points {*}$west
for {set index 0} {$index < $::env(SPARE_EAST)} {incr index} {
  lappend ::spare_points [list $east_x [expr {$bottom + ($index + 0.5) * $height / $::env(SPARE_EAST)}] clk]
}
foreach strip_y [list $north_y $south_y] {
  for {set index 0} {$index < $::env(SPARE_NORTH_SOUTH)} {incr index} {
    lappend ::spare_points [list [expr {$left + ($index + 0.5) * $width / $::env(SPARE_NORTH_SOUTH)}] $strip_y clk]
  }
}
source $::env(SPARE_FLOW_DIR)/islands.tcl

# Revision pairs
# Each pair stands fixed in one row at the free spot nearest its bit of the ID read register, the tie-high
# cell first.
set pairs {}
foreach inst [$block getInsts] {
  if {[regexp $::env(SPARE_REVISION_PATTERN) [string map {\\ ""} [$inst getName]] -> bit side]} {
    dict set pairs $bit $side $inst
  }
}
if {[dict size $pairs] != 8} {
  utl::error FLW 939 "[dict size $pairs] revision pairs found, 8 expected."
}
foreach bit [lsort -integer [dict keys $pairs]] {
  set high [dict get $pairs $bit u_high]
  set low [dict get $pairs $bit u_low]
  set pair_width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  lassign [placed_centre [format $::env(SPARE_REVISION_READ) $bit]] x y
  set spot [spare_spot [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $pair_width]
  if {$spot eq ""} {
    utl::error FLW 937 "Revision bit $bit: no free site near ($x, $y)."
  }
  lassign $spot distance cursor row
  set row_bottom [lindex [$row getOrigin] 1]
  foreach inst [list $high $low] {
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $row_bottom
    $inst setPlacementStatus FIRM
    incr cursor [[$inst getMaster] getWidth]
  }
  lappend ::spare_blocked [list [expr {$cursor - $pair_width}] $row_bottom $cursor \
    [expr {$row_bottom + [[$row getSite] getHeight]}]]
  utl::info FLW 938 [format "Revision bit %d at (%.3f, %.3f), %.2f um from its read register." $bit \
    [expr {($cursor - $pair_width) / double($dbu)}] [expr {$row_bottom / double($dbu)}] [expr {$distance / double($dbu)}]]
}

# Chains
# The chains' own placement runs again with the islands and pairs fixed, and takes the islands' flops into
# the chains of their clocks.
source $::env(CLUSTER_FLOW_DIR)/scan_stitch.tcl
