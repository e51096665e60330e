# Spare-cell islands, placed fixed between the first global placement and legalization
#
# The flow sources this file inside a procedure, so what the procedures below share is global.
#
# The caller sets ::spare_points, a list of {x y clock} in um, one for each island. Each island stands on the
# free pair of rows nearest its point: the flops and the tie cells in the lower row, the gates in the upper.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set spare_lower {flop_0 SDFHx1_ASAP7_75t_R flop_1 SDFHx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R}
set spare_upper {inv_0 INVx1_ASAP7_75t_SL inv_1 INVx1_ASAP7_75t_SL buf BUFx2_ASAP7_75t_SL nand_0 NAND2x1_ASAP7_75t_SL
  nand_1 NAND2x1_ASAP7_75t_SL nor_0 NOR2x1_ASAP7_75t_SL nor_1 NOR2x1_ASAP7_75t_SL aoi AOI22x1_ASAP7_75t_SL
  oai OAI22x1_ASAP7_75t_SL xor XOR2x1_ASAP7_75t_SL}

# Gates that rest at 0 on a high input take the tie-high cell, the others the tie-low cell.
set spare_high_inputs {nand_0 nand_1 aoi}

proc spare_row_width {cells} {
  set width 0
  foreach {role master} $cells {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}

# Fixed cells that an island must not overlap
set ::spare_blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend ::spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Pairs of rows that touch, each with the span that both cover
set ::spare_pairs {}
foreach lower [$block getRows] {
  set lower_box [$lower getBBox]
  foreach upper [$block getRows] {
    set upper_box [$upper getBBox]
    if {[$upper_box yMin] != [$lower_box yMax]} {
      continue
    }
    set left [expr {max([$lower_box xMin], [$upper_box xMin])}]
    set right [expr {min([$lower_box xMax], [$upper_box xMax])}]
    if {$right > $left} {
      lappend ::spare_pairs [list $lower $upper [$lower_box yMin] [$upper_box yMax] $left $right]
    }
  }
}

# Lower-left corner and rows of the free spot nearest a point, searched over whole sites and the nearest
# pairs of rows first
proc spare_spot {x y width} {
  set pairs {}
  foreach pair $::spare_pairs {
    lassign $pair lower upper bottom top
    lappend pairs [list [expr {abs(($bottom + $top) / 2.0 - $y)}] {*}$pair]
  }
  set best {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair dy lower upper bottom top left_bound right_bound
    if {$best ne "" && $dy >= [lindex $best 0]} {
      break
    }
    set blocked {}
    foreach other $::spare_blocked {
      lassign $other x1 y1 x2 y2
      if {$bottom < $y2 && $top > $y1} {
        lappend blocked $other
      }
    }
    set site [[$lower getSite] getWidth]
    set origin [lindex [$lower getOrigin] 0]
    set start [expr {$origin + round(($x - $width / 2.0 - $origin) / double($site)) * $site}]
    set steps [expr {($right_bound - $left_bound) / $site + 1}]
    for {set step 0} {$step <= $steps} {incr step} {
      if {$best ne "" && $dy + $step * $site >= [lindex $best 0]} {
        break
      }
      foreach direction {1 -1} {
        set left [expr {$start + $direction * $step * $site}]
        if {$left < $left_bound || $left + $width > $right_bound} {
          continue
        }
        set right [expr {$left + $width}]
        set free 1
        foreach other $blocked {
          lassign $other x1 y1 x2 y2
          if {$left < $x2 && $right > $x1} {
            set free 0
            break
          }
        }
        if {$free} {
          set distance [expr {$dy + abs($left + $width / 2.0 - $x)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $left $lower $upper]
          }
        }
      }
    }
  }
  return $best
}

# Islands
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_width [expr {max([spare_row_width $spare_lower], [spare_row_width $spare_upper])}]
set island 0
foreach point $::spare_points {
  lassign $point x y clock
  set spot [spare_spot [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $spare_width]
  if {$spot eq ""} {
    utl::error FLW 930 "Spare island $island: no free pair of rows near ($x, $y)."
  }
  lassign $spot distance left lower upper
  set prefix spare_$island
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set clock_net [[$block findBTerm $clock] getNet]

  foreach {row cells} [list $lower $spare_lower $upper $spare_upper] {
    set cursor $left
    set bottom [lindex [$row getOrigin] 1]
    foreach {role master_name} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $bottom
      $inst setPlacementStatus FIRM
      incr cursor [$master getWidth]
      switch -glob -- $role {
        tielo { [$inst findITerm L] connect $low; $inst setDoNotTouch 1 }
        tiehi { [$inst findITerm H] connect $high; $inst setDoNotTouch 1 }
        flop_* {
          [$inst findITerm D] connect $low
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm CLK] connect $clock_net
        }
        default {
          set tie [expr {$role in $spare_high_inputs ? $high : $low}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie
            }
          }
          $inst setDoNotTouch 1
        }
      }
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  set top [expr {[lindex [$upper getOrigin] 1] + [[$upper getSite] getHeight]}]
  lappend ::spare_blocked [list $left [lindex [$lower getOrigin] 1] [expr {$left + $spare_width}] $top]
  utl::info FLW 931 [format "Spare island %d on %s at (%.3f, %.3f), %.2f um from its point." $island $clock \
    [expr {$left / double($dbu)}] [expr {[lindex [$lower getOrigin] 1] / double($dbu)}] [expr {$distance / double($dbu)}]]
  incr island
}
utl::info FLW 932 "Placed $island spare islands."
