# Hold budget of the tiles' lane inputs, measured flat

set check hold_budget
set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set clock [setting FLAT_CLOCK clk]
set budget [setting HOLD_BUDGET_PS]
if {![string is double -strict $budget]} {
  finish FAIL "HOLD_BUDGET_PS is not a number: $budget"
}
set tiles [lsort [dict keys $instances]]
if {![llength $tiles]} {
  finish FAIL "no block instances in $top"
}

# A signed distance from the tile's mean clock arrival, positive when earlier, in words without a sign
proc from_mean {ps} {
  if {$ps < 0} {
    return [format "%.1f ps after the mean" [expr {-$ps}]]
  }
  return [format "%.1f ps before the mean" $ps]
}

# Early and late arrival of the clock's rising edge at a pin, empty without one
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return {}
  }
  list $early $late
}

# Earliest data change at a pin, rise or fall, empty without an arrival
proc earliest {pin} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_min_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  tcl::mathfunc::min {*}$times
}

proc middle {times} { expr {([lindex $times 0] + [lindex $times 1]) / 2} }
proc spread {times} { expr {[lindex $times 1] - [lindex $times 0]} }

# The tile instance that holds a pin, or top
proc part_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::tiles} {
    return $head
  }
  return top
}

# Register arrivals
set arrivals {}
set missing {}
foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set times [clock_arrival $pin]
  if {![llength $times]} {
    lappend missing $name
    continue
  }
  dict set arrivals $name $times
  dict lappend members [part_of $name] $name
}
if {[llength $missing]} {
  puts "No arrival of $clock at: [lrange $missing 0 9]"
  finish FAIL "[llength $missing] register clock pins without an arrival of $clock"
}

# Mean arrival of each tile, and its reference
# The tile's own constraints take the register nearest the mean as the reference of their port budgets, and
# its hold check takes that register's early arrival, so the reference is chosen here the same way.
set mean {}
set reference {}
foreach part [concat $tiles top] {
  if {![dict exists $members $part]} {
    finish FAIL "no register of $clock in $part"
  }
  set names [dict get $members $part]
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [middle [dict get $arrivals $name]]}]
  }
  dict set mean $part [expr {$sum / [llength $names]}]
  set ranked [lmap name $names {
    list [expr {abs([middle [dict get $arrivals $name]] - [dict get $mean $part])}] $name
  }]
  dict set reference $part [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

# Clock paths above each clock entry
# A tile's launching registers all hang below its clock pin, so the pin stands for them. The search runs up
# from the driver of a top register's clock net, because a register's own clock pin is a start point.
set trees {}
proc tree_above {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::trees $name]} {
    return [dict get $::trees $name]
  }
  set tree {}
  foreach above [concat [list $pin] [get_fanin -to $pin -flat]] {
    if {[string first / [get_full_name $above]] < 0} continue
    set times [clock_arrival $above]
    if {[llength $times]} {
      dict set tree [get_full_name $above] $times
    }
  }
  dict set ::trees $name $tree
  return $tree
}

proc clock_entry {launcher} {
  set name [get_full_name $launcher]
  set part [part_of $name]
  if {$part ne "top"} {
    return [get_pins $part/clk]
  }
  set net [get_nets -quiet -of_objects $launcher]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    finish FAIL "cannot follow the clock of $name up the tree"
  }
  return $drivers
}

# The last pin that two clock paths share, and its late less early arrival, which the timer gives back
proc parting {launcher capture} {
  set launch_tree [tree_above [clock_entry $launcher]]
  set best {}
  dict for {name times} [tree_above $capture] {
    if {![dict exists $launch_tree $name]} continue
    if {![llength $best] || [lindex $times 1] > [lindex $best 2]} {
      set best [list $name {*}$times]
    }
  }
  if {![llength $best]} {
    return [list none 0.0]
  }
  list [lindex $best 0] [expr {[lindex $best 2] - [lindex $best 1]}]
}

# Tile clock pins
set pins {}
puts "\nTile clock pins and registers at $corner (ps)"
puts [format "%-12s %8s %8s %8s %9s %8s %8s  %s" tile early late middle registers mean "ref early" reference]
foreach tile $tiles {
  set times [clock_arrival [get_pins $tile/clk]]
  if {![llength $times]} {
    finish FAIL "no arrival of $clock at $tile/clk"
  }
  dict set pins $tile $times
  set nearest [dict get $reference $tile]
  puts [format "%-12s %8.1f %8.1f %8.1f %9d %8.1f %8.1f  %s" $tile {*}$times [middle $times] \
    [llength [dict get $members $tile]] [dict get $mean $tile] [lindex [dict get $arrivals $nearest] 0] $nearest]
}
puts [format "%-12s %8s %8s %8s %9d %8.1f %8.1f  %s" top - - - [llength [dict get $members top]] \
  [dict get $mean top] [lindex [dict get $arrivals [dict get $reference top]] 0] [dict get $reference top]]

# Lane inputs
# A change at the pin at time D passes the tile's own hold check with a budget of X when D is no earlier than
# the reference's early arrival less X, with the capture clock late. Flat, the top's part of the capture
# clock is late as well, less the pessimism that the timer gives back above the split, so
#   X >= late arrival at the tile's clock pin + (reference early - clock pin early) - that credit - D.
# A block pin has no time of its own, so D is the time at the output of the cell that drives the channel.
set lanes {}
set idle {}
set untimed {}
set unsplit {}
set pairs {}
foreach tile $tiles {
  lassign [dict get $pins $tile] pin_early pin_late
  set inside [expr {[lindex [dict get $arrivals [dict get $reference $tile]] 0] - $pin_early}]
  foreach pin [get_pins -quiet [list $tile/west_* $tile/north_*]] {
    set name [get_full_name $pin]
    set starts [get_fanin -to $pin -flat -startpoints_only]
    if {![llength $starts]} {
      lappend idle $name
      continue
    }
    set change [earliest $pin]
    if {$change eq ""} {
      lappend untimed $name
      continue
    }

    # The smallest credit over the launching registers, should there be several
    set credit {}
    foreach start $starts {
      set launcher [get_full_name $start]
      if {[string first / $launcher] < 0} {
        lassign {port 0.0} shared shared_credit
      } else {
        lassign [parting $start [get_pins $tile/clk]] shared shared_credit
      }
      if {![llength $credit] || $shared_credit < [lindex $credit 1]} {
        set credit [list $shared $shared_credit $launcher]
      }
    }
    lassign $credit shared shared_credit launcher
    set need [expr {$pin_late + $inside - $shared_credit - $change}]

    set slack none
    set endpoint -
    set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
    if {[llength $paths]} {
      set slack [format %.1f [get_property [lindex $paths 0] slack]]
      set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    }
    set source [part_of $launcher]
    set row [dict create pin $name tile $tile launcher $launcher launchers [llength $starts] change $change \
      need $need shared $shared credit $shared_credit slack $slack endpoint $endpoint \
      plain [expr {[dict get $mean $tile] - $change}] source $source]

    # Components, where the neighbouring tile drives the pin straight
    if {$source ne "top" && $source ne $tile} {
      set output ""
      foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[string match $source/* [get_full_name $other]]} {
          set output $other
        }
      }
      if {$output eq "" || ![dict exists $arrivals $launcher]} {
        lappend unsplit $name
      } else {
        set launch [dict get $arrivals $launcher]
        set source_pin [dict get $pins $source]
        set capture_reference [dict get $arrivals [dict get $reference $tile]]
        set leaving [earliest $output]
        dict set row output [get_full_name $output]
        dict set row clock_to_output [expr {$leaving - [lindex $launch 0]}]
        dict set row register_offset [expr {[middle $launch] - [dict get $mean $source]}]
        dict set row from_mean [expr {$leaving - [dict get $mean $source]}]
        dict set row skew [expr {[middle [dict get $pins $tile]] - [middle $source_pin]}]
        dict set row derate_top [expr {([spread $source_pin] + [spread [dict get $pins $tile]]) / 2 - $shared_credit}]
        dict set row derate_inside [expr {([spread $launch] - [spread $source_pin] + [spread $capture_reference] \
          - [spread [dict get $pins $tile]]) / 2}]
        dict set row rest [expr {$need - (-[dict get $row clock_to_output] - [dict get $row register_offset] \
          + [dict get $row skew] + [dict get $row derate_top])}]
        dict lappend pairs "$source $tile" $row
      }
    }
    lappend lanes $row
  }
}
if {[llength $untimed]} {
  puts "Lane inputs with a launching register but no arrival: [lrange $untimed 0 9]"
  finish FAIL "[llength $untimed] lane inputs are not timed"
}
if {![llength $lanes]} {
  finish FAIL "no lane input of the tiles is driven"
}
if {[llength $idle]} {
  puts "Lane inputs that no register drives (constant or unconnected): [llength $idle] [lrange $idle 0 9]"
}
if {[llength $unsplit]} {
  puts "Lane inputs from a neighbouring tile through other cells, not split into terms: [llength $unsplit]\
    [lrange $unsplit 0 9]"
}
set several [lmap row $lanes { if {[dict get $row launchers] < 2} continue; dict get $row pin }]
if {[llength $several]} {
  puts "Lane inputs with several launching registers, timed with the least credit: [llength $several]\
    [lrange $several 0 9]"
}

# The row of a list whose field is least or greatest
proc extreme {rows field order} {
  lindex [lsort -real -$order -index 1 [lmap row $rows { list $row [dict get $row $field] }]] 0 0
}

# Pairs of neighbouring tiles
set tile_fed {}
puts "\nNeighbouring tiles, launch to capture (ps): skew of the clock pins' middle arrivals, derate on the"
puts "unshared clock paths in the top and inside the tiles, and the budget that their lanes need, in ps before"
puts "the capturing tile's mean (a negative figure: that far after it)"
puts [format "%-24s %5s %-22s %7s %7s %8s %8s %8s  %s" pair lanes "split" credit skew "top" inside need pin]
foreach key [lsort [dict keys $pairs]] {
  set rows [dict get $pairs $key]
  lappend tile_fed {*}$rows
  set first [extreme $rows need decreasing]
  puts [format "%-24s %5d %-22s %7.1f %7.1f %8.1f %8.1f %8.1f  %s" [join $key " > "] [llength $rows] \
    [dict get $first shared] [dict get $first credit] [dict get $first skew] \
    [dict get [extreme $rows derate_top decreasing] derate_top] \
    [dict get [extreme $rows derate_inside decreasing] derate_inside] [dict get $first need] [dict get $first pin]]
}
if {![llength $tile_fed]} {
  finish FAIL "no lane input is driven straight by a neighbouring tile's output"
}

# Components
set worst {}
puts "\nComponents over the [llength $tile_fed] lane inputs that a neighbouring tile drives (ps)"
set fields {
  clock_to_output increasing "launching register's early clock to the output pin"
  register_offset increasing "launching register's middle arrival less its tile's mean"
  from_mean increasing "output pin's earliest change less the launching tile's mean"
  skew decreasing "capture tile's clock pin less the launching tile's, middle arrivals"
  derate_top decreasing "derate on the top's unshared clock paths, less the shared credit"
  derate_inside decreasing "derate inside the two tiles, which the tile's own check applies already"
  rest decreasing "need less the four terms that make it up, clock_to_output to derate_top"
}
foreach {field order text} $fields {
  set row [extreme $tile_fed $field $order]
  set where [dict get $row pin]
  if {$field in {clock_to_output register_offset from_mean}} {
    set where "[dict get $row output] from [dict get $row launcher]"
  }
  puts [format "%-16s %8.1f  %s (%s)" $field [dict get $row $field] $text $where]
  dict set worst $field [dict get $row $field]
}
set sum [expr {-[dict get $worst clock_to_output] - [dict get $worst register_offset] + [dict get $worst skew] \
  + [dict get $worst derate_top]}]
set rests [lmap row $tile_fed { dict get $row rest }]
set direct [extreme $tile_fed need decreasing]
puts "Sum of the worst terms: [from_mean $sum], or [from_mean [expr {$sum + [dict get $worst derate_inside]}]]\
  with the derate inside the tiles"
puts "Flat, the worst of these lane inputs: [from_mean [dict get $direct need]] at [dict get $direct pin]"
puts [format "The rest of each lane input's need lies between %.1f and %.1f ps" \
  [tcl::mathfunc::min {*}$rests] [tcl::mathfunc::max {*}$rests]]

# Lane inputs from the top's edge registers
set edge_fed [lmap row $lanes { if {[dict get $row source] ne "top"} continue; set row }]
if {[llength $edge_fed]} {
  set row [extreme $edge_fed need decreasing]
  puts [format "\nLane inputs from the top's registers: %d, worst %s at %s from %s" \
    [llength $edge_fed] [from_mean [dict get $row need]] [dict get $row pin] [dict get $row launcher]]
}

# Every lane input, earliest first
puts "\nLane inputs (ps): earliest change, how far before the tile's mean it falls as is and as the hold check"
puts "sees it (a negative figure: that far after the mean), the credit above the split, and the worst flat hold"
puts "slack through the pin"
puts [format "%-32s %8s %8s %8s %7s %8s  %s" pin change "as is" need credit slack "launcher, endpoint"]
foreach row [lsort -real -decreasing -index 1 [lmap row $lanes { list $row [dict get $row need] }]] {
  set row [lindex $row 0]
  puts [format "%-32s %8.1f %8.1f %8.1f %7.1f %8s  %s, %s" [dict get $row pin] [dict get $row change] \
    [dict get $row plain] [dict get $row need] [dict get $row credit] [dict get $row slack] \
    [dict get $row launcher] [dict get $row endpoint]]
}

set worst_lane [extreme $lanes need decreasing]
set figure [format "earliest lane input %s at %s over %d lane inputs at %s (budget: no earlier than %s)" \
  [from_mean [dict get $worst_lane need]] [dict get $worst_lane pin] [llength $lanes] $corner [from_mean $budget]]
if {[dict get $worst_lane need] > $budget} {
  finish FAIL $figure
}
finish PASS $figure
