# Die and core of the cluster from the tile outline and the top's own cells

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Tile grid
# Every tile corner sits on the routing tracks of the tile's own pin layers, so that each tile pin
# lies on a track of the top as well. The tile's side need not be a whole number of tracks, so the
# channel makes up the tile pitch to one.
set tile_master [[$block findInst u_tile_0_0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set track_x $site_width
set track_y $row_height
foreach mterm [$tile_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {[$mterm getSigType] eq "SIGNAL" && [$layer getType] eq "ROUTING"} {
        set pitch [expr {[$layer getPitch] / double($dbu)}]
        if {[$layer getDirection] eq "VERTICAL"} {
          set track_x $pitch
        } else {
          set track_y $pitch
        }
      }
    }
  }
}
set channel_x [expr {floor(($tile_width + $::env(CLUSTER_CHANNEL)) / $track_x + 1e-6) * $track_x - $tile_width}]
set channel_y [expr {floor(($tile_height + $::env(CLUSTER_CHANNEL)) / $track_y + 1e-6) * $track_y - $tile_height}]
set grid_width [expr {4 * $tile_width + 3 * $channel_x}]
set grid_height [expr {2 * $tile_height + $channel_y}]

# Cell area of each strip
# The edge units are generated per row or column, so their instance names tell the strip.
# Everything else (control, resets, west edge registers) goes to the west strip.
array set strip_area {west 0.0 east 0.0 north 0.0 south 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  switch -glob -- [$inst getName] {
    gen_east* { set strip east }
    gen_north* { set strip north }
    gen_south* { set strip south }
    default { set strip west }
  }
  set strip_area($strip) [expr {$strip_area($strip) + $area}]
}

# Strip sizes
# A strip is its core margin, the row halo beside the tiles and enough rows to hold its cells, once the
# flow has added its buffers, at the target utilization, and never less than the minimum strip.
set utilization [expr {$::env(CLUSTER_UTILIZATION) / 100.0 / $::env(CLUSTER_AREA_GROWTH)}]
set margin_x [snap_up $::env(CLUSTER_CORE_MARGIN) $site_width]
set margin_y [snap_up $::env(CLUSTER_CORE_MARGIN) $row_height]
lassign [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)] halo_x halo_y
foreach strip {north south} {
  set depth [expr {$strip_area($strip) / $utilization / $grid_width}]
  set size($strip) [snap_up [expr {max($::env(CLUSTER_STRIP_MIN), $margin_y + $halo_y + $depth)}] $track_y]
}
set die_height [expr {$size(south) + $grid_height + $size(north)}]
set least(west) $::env(CLUSTER_WEST_STRIP_MIN)
set least(east) $::env(CLUSTER_STRIP_MIN)
foreach strip {west east} {
  set depth [expr {$strip_area($strip) / $utilization / ($die_height - 2 * $margin_y)}]
  set size($strip) [snap_up [expr {max($least($strip), $margin_x + $halo_x + $depth)}] $track_x]
}

# A grade of the cluster keeps release 1.0's outline, so its strips can be given outright.
if {[info exists ::env(CLUSTER_STRIPS)] && $::env(CLUSTER_STRIPS) ne ""} {
  lassign $::env(CLUSTER_STRIPS) size(west) size(east) size(north) size(south)
  set die_height [expr {$size(south) + $grid_height + $size(north)}]
}
set die_width [expr {$size(west) + $grid_width + $size(east)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
set ::cluster_grid_origin [list $size(west) $size(south)]
set ::cluster_channels [list $channel_x $channel_y]

puts "Cluster floorplan"
puts [format "  tile %.3f x %.3f um, channels %.3f x %.3f um" $tile_width $tile_height $channel_x $channel_y]
foreach strip {west east north south} {
  puts [format "  %-5s strip %7.3f um, own cells %8.1f um2" $strip $size($strip) $strip_area($strip)]
}
puts [format "  die %.3f x %.3f um" $die_width $die_height]
