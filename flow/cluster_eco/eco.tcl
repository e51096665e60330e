# Release 1.1 as an ECO on the routed top of release 1.0
#
# The design takes on the target netlist, and only the cells that the change brings are placed, repaired
# and routed. Every cell of release 1.0 keeps its place and its cell. The result is the fill stage of the
# eco1 variant, from which the flow's final report and GDS merge go on.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Cells of release 1.0
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
utl::info FLW 950 "Release 1.0 has [dict size $start_cells] cells without fill."

proc start_cell {inst} {
  return [dict exists $::start_cells [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Netlist
global_route -start_incremental
source $::env(ECO_NETLIST_HOOK)

# Tie cells that drive nothing
# Scan stitching took the scan outputs off the tie cells of the RTL's constant outputs and left 148 of them
# without a load. They are removed here.
set ties {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
    }
  }
  set loads 0
  if {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
      incr loads [$pin isInputSignal]
    }
  }
  if {$loads == 0} {
    lappend ties [$inst getName]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
utl::info FLW 951 "Removed [llength $ties] tie cells that drive nothing."

# Scan flops in place of the added plain ones
# The top is full scan, so each added DFFHQN becomes the SDFH of its drive and flavour, as in the floorplan
# stage of release 1.0. They join the chains once they have places.
set swapped 0
foreach inst [$block getInsts] {
  if {[start_cell $inst] || ![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  $scan_flop setLocation {*}$location
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr swapped
}
utl::info FLW 958 "Swapped $swapped added flops for scan flops."

# Cells that the ECO added
set added {}
foreach inst [$block getInsts] {
  if {![start_cell $inst]} {
    lappend added $inst
  }
}
utl::info FLW 952 "The netlist update added [llength $added] cells."

# Places of the added cells
# The netlist update puts a cell that reaches only other new cells at the middle of the die, which took the
# east edges' history flops to the centre channel. Each added cell starts instead at the mean place of the
# cells of its own unit that it is wired to, and the mean is taken again until the places settle, with the
# cells of release 1.0 held. Clock, reset and other nets of more than ECO_PULL_PINS pins pull nothing.
proc unit_of {name} {
  set dot [string last . $name]
  return [expr {$dot < 0 ? "" : [string range $name 0 $dot]}]
}

set places [dict create]
set unit_sums [dict create]
foreach inst [$block getInsts] {
  if {[start_cell $inst] && ![[$inst getMaster] isBlock]} {
    lassign [centre $inst] x y
    set unit [unit_of [$inst getName]]
    if {[dict exists $unit_sums $unit]} {
      lassign [dict get $unit_sums $unit] sum_x sum_y count
    } else {
      lassign {0 0 0} sum_x sum_y count
    }
    dict set unit_sums $unit [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  }
}
set neighbours [dict create]
foreach inst $added {
  set name [$inst getName]
  set unit [unit_of $name]
  set own {}
  set other {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::env(ECO_PULL_PINS) ||
        [[$pin getMTerm] getName] eq "CLK"} {
      continue
    }
    foreach peer [$net getITerms] {
      set peer_inst [$peer getInst]
      if {$peer_inst eq $inst || [[$peer_inst getMaster] isBlock]} {
        continue
      }
      if {[unit_of [$peer_inst getName]] eq $unit} {
        lappend own $peer_inst
      } else {
        lappend other $peer_inst
      }
    }
  }
  dict set neighbours $name [expr {[llength $own] > 0 ? $own : $other}]
  if {[dict exists $unit_sums $unit]} {
    lassign [dict get $unit_sums $unit] sum_x sum_y count
    dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  } else {
    dict set places $name [centre $inst]
  }
}
for {set round 0} {$round < 60} {incr round} {
  foreach inst $added {
    set name [$inst getName]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach peer [dict get $neighbours $name] {
      set peer_name [$peer getName]
      lassign [expr {[dict exists $places $peer_name] ? [dict get $places $peer_name] : [centre $peer]}] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Chains
# Each chain of the top is traced back from its scan output through repeaters. Added flops are spliced into
# the core-clock chain of the nearest flop of release 1.0 whose chain has room below CLUSTER_CHAIN_LENGTH,
# a unit's flops in the order of their names, which for the histories is their shift order. A splice after
# flop F hands the net that fed F's successor to the first added flop and moves the successor's scan input
# to the last one, so that no cell of release 1.0 loses a connection.
proc repeated_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return none
}

set successor [dict create]
set chain_of [dict create]
set chain_length [dict create]
set chains 0
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} {
    continue
  }
  set flop [repeated_source [$port getNet]]
  if {$flop eq "" || ![string match SDFH* [[$flop getMaster] getName]] ||
      [clock_port [[$flop findITerm CLK] getNet]] ne "clk"} {
    continue
  }
  incr chains
  set next $port
  set length 0
  while {$flop ne "" && [string match SDFH* [[$flop getMaster] getName]]} {
    dict set successor [$flop getName] $next
    dict set chain_of [$flop getName] [$port getName]
    incr length
    set next $flop
    set flop [repeated_source [[$flop findITerm SI] getNet]]
  }
  dict set chain_length [$port getName] $length
}
utl::info FLW 959 "Traced $chains core-clock chains of [dict size $chain_of] flops."

proc scan_input {object} {
  if {[string match *dbBTerm* $object]} {
    return $object
  }
  return [$object findITerm SI]
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

set groups [dict create]
foreach inst $added {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend groups [unit_of [$inst getName]] $inst
  }
}
set scan_nets {}
set spliced 0
dict for {unit flops} $groups {
  set flops [lmap name [lsort -dictionary [lmap flop $flops {$flop getName}]] {$block findInst $name}]
  while {[llength $flops] > 0} {
    lassign [centre [lindex $flops 0]] x y
    set best ""
    set best_distance 0
    dict for {name port} $chain_of {
      if {[dict get $chain_length $port] >= $::env(CLUSTER_CHAIN_LENGTH)} {
        continue
      }
      set inst [$block findInst $name]
      if {![start_cell $inst]} {
        continue
      }
      lassign [centre $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 960 "No core-clock chain has room for [[lindex $flops 0] getName]."
    }
    set port [dict get $chain_of [$best getName]]
    set room [expr {$::env(CLUSTER_CHAIN_LENGTH) - [dict get $chain_length $port]}]
    set chunk [lrange $flops 0 [expr {$room - 1}]]
    set flops [lrange $flops $room end]

    set next [dict get $successor [$best getName]]
    set next_input [scan_input $next]
    set fed [$next_input getNet]
    set enable [[$best findITerm SE] getNet]
    set previous $fed
    foreach flop $chunk {
      [$flop findITerm SI] connect $previous
      [$flop findITerm SE] connect $enable
      set previous [output_net $flop]
      dict set chain_of [$flop getName] $port
    }
    $next_input disconnect
    $next_input connect $previous
    lappend scan_nets $fed $previous
    dict set successor [$best getName] [lindex $chunk 0]
    for {set index 0} {$index < [llength $chunk] - 1} {incr index} {
      dict set successor [[lindex $chunk $index] getName] [lindex $chunk $index+1]
    }
    dict set successor [[lindex $chunk end] getName] $next
    dict incr chain_length $port [llength $chunk]
    incr spliced [llength $chunk]
  }
}
foreach net [lsort -unique $scan_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set longest 0
dict for {port length} $chain_length {
  set longest [expr {max($longest, $length)}]
}
utl::info FLW 961 "Spliced $spliced added flops into the core-clock chains, now at most $longest long."

# Clocks of the added registers
# The netlist update hangs each added flop on some net of its clock, once on a branch of the trunk and up to
# 91 on one leaf. Each goes instead to the nearest leaf net of the ungated core clock that has room, so that
# it sees the insertion delay of the registers around it, and no leaf grows past ECO_LEAF_SINKS.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return gated
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

set leaves [dict create]
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]] || [clock_root $net] ne "clk"} {
    continue
  }
  set sinks 0
  set flops 0
  set sum_x 0
  set sum_y 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr sinks
      if {[start_cell [$pin getInst]]} {
        lassign [centre [$pin getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr flops
      }
    }
  }
  if {$flops > 0} {
    dict set leaves [$net getName] [list $net $sinks [expr {$sum_x / $flops}] [expr {$sum_y / $flops}]]
  }
}

set moved_clocks 0
set clock_nets {}
foreach inst $added {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net sinks leaf_x leaf_y
    if {$sinks >= $::env(ECO_LEAF_SINKS)} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 953 "No leaf of the core clock has room for [$inst getName]."
  }
  set old [$clock_pin getNet]
  lassign [dict get $leaves $best] net sinks leaf_x leaf_y
  if {$old ne $net} {
    $clock_pin disconnect
    $clock_pin connect $net
    lappend clock_nets $old $net
    incr moved_clocks
  }
  dict set leaves $best [list $net [expr {$sinks + 1}] $leaf_x $leaf_y]
}
foreach net [lsort -unique $clock_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 954 "Moved the clock pins of $moved_clocks added flops to leaf nets with room."

# Placement of the added cells
# Cells of release 1.0 stay locked from here to the end of repair, because the resizer's own legalizer
# shifts neighbours of a resized cell by a site even when they are marked dont_touch. The added cells are
# legalized near the places that the netlist update gave them.
set locked {}
foreach inst [$block getInsts] {
  if {[start_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Repair touches only the ECO's own logic
# Cells of release 1.0 keep their cell, and nets that no added cell reaches keep their wiring. Paths of
# release 1.0 that the global-route estimate reads below the margins were met at sign-off and stay as they
# are.
set eco_nets [dict create]
foreach inst $added {
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      dict set eco_nets [[$pin getNet] getName] 1
    }
  }
}
set held_nets 0
foreach inst [$block getInsts] {
  if {[start_cell $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
utl::info FLW 956 "Repair may change [dict size $eco_nets] nets that reach added cells, and holds $held_nets others."
global_route -end_incremental

# Hold and slew of the changed paths
global_route -start_incremental
estimate_parasitics -global_routing
# The global-route estimate read the slew of a history flop's input 0.036 ns below the extracted one, which
# then broke the limit of 0.32 ns, so the ECO's nets are repaired with a fifth in hand.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "ECO global route %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# Routing
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1
check_antennas

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Figures of the ECO
set count_added 0
set count_moved 0
set count_resized 0
set present [dict create]
set moved {}
set fill_masters [dict create]
foreach master $::env(FILL_CELLS) {
  dict set fill_masters $master 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
    continue
  }
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr count_added
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$location ne [$inst getLocation]} {
    incr count_moved
    lappend moved "$name [$inst getPlacementStatus] $location [$inst getLocation]"
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr count_resized
  }
}
set removed {}
dict for {name entry} $start_cells {
  if {![dict exists $present $name]} {
    lappend removed $name
  }
}
utl::info FLW 955 "ECO: $count_added cells added, [llength $removed] removed ([llength $ties] tie cells),\
  $count_moved moved, $count_resized resized."
if {$count_moved > 0 || $count_resized > 0} {
  foreach line [lrange $moved 0 19] {
    puts "moved: $line"
  }
  utl::error FLW 957 "The ECO moved $count_moved and resized $count_resized cells of release 1.0."
}
set out [open $::env(ECO_REMOVED_CELLS) w]
foreach name $removed {
  puts $out $name
}
close $out

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
