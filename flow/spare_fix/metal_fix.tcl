# Metal-only fix of a routed level: spare cells rewired and the changed nets routed again, with every cell kept

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Cells of the start, fill included
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set count_before [dict size $start_cells]

# Change file
# Rows of instance, pin, the net that the pin is on now (- for none) and its new net, with lines that begin
# with # left out. A new net that the design lacks is made. Names may be written without the database's
# escapes before brackets. The present net is checked because gate names change with every synthesis, and
# a change file written for an earlier base would otherwise rewire the wrong pin.
set changes {}
set file [open $::env(SPARE_FIX_CHANGES)]
foreach line [split [read $file] \n] {
  if {![string match #* [string trim $line]]} {
    append changes $line \n
  }
}
close $file
if {[llength $changes] == 0 || [llength $changes] % 4 != 0} {
  utl::error FLW 970 "$::env(SPARE_FIX_CHANGES) does not hold rows of instance, pin, present net and new net."
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  return [expr {$inst ne "NULL" ? $inst : [$block findInst [escaped $name]]}]
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  return [expr {$net ne "NULL" ? $net : [$block findNet [escaped $name]]}]
}

proc tie_cell {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# Connections
# dont_touch is lifted only on the cells and nets that a change touches, since odb refuses to rewire either
# while it is set.
global_route -start_incremental
set changed_nets [dict create]
set created_nets {}
set lifted_nets [dict create]
set lifted_cells {}
foreach {inst_name pin_name present_name net_name} $changes {
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "No instance $inst_name."
  }
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} {
    utl::error FLW 972 "$inst_name has no pin $pin_name."
  }
  set old [$pin getNet]
  set present [expr {$present_name eq "-" ? "NULL" : [find_net $present_name]}]
  if {$old ne $present || ($present_name ne "-" && $present eq "NULL")} {
    set actual [expr {$old eq "NULL" ? "no net" : [$old getName]}]
    utl::error FLW 978 "$inst_name/$pin_name is on $actual, not on $present_name."
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend created_nets $net_name
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend lifted_cells $inst
  }
  foreach touched [list $old $net] {
    if {$touched eq "NULL"} {
      continue
    }
    if {[$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      dict set lifted_nets [$touched getName] $touched
    }
    dict set changed_nets [$touched getName] $touched
  }
  if {$old ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
}

# dont_touch back on what stays a tie
# A spare gate that now carries logic stays free. A tie cell and a net that a tie cell still drives are held
# again, so that later repairs leave the spare pool as it was.
foreach inst $lifted_cells {
  if {[tie_cell $inst]} {
    $inst setDoNotTouch 1
  }
}
dict for {name net} $lifted_nets {
  set tie 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [tie_cell [$pin getInst]]} {
      set tie 1
    }
  }
  $net setDoNotTouch $tie
}

# Drivers and loads of the changed nets
dict for {name net} $changed_nets {
  set drivers 0
  set loads 0
  set pins {}
  foreach port [$net getBTerms] {
    incr drivers [expr {[$port getIoType] eq "INPUT"}]
    incr loads [expr {[$port getIoType] ne "INPUT"}]
  }
  foreach pin [$net getITerms] {
    incr drivers [$pin isOutputSignal]
    incr loads [$pin isInputSignal]
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  puts "changed net $name: [lsort $pins], dont_touch [$net isDoNotTouch]"
  if {$drivers > 1} {
    utl::error FLW 973 "$name has $drivers drivers after the change."
  }
  if {$name in $created_nets && ($drivers == 0 || $loads == 0)} {
    utl::error FLW 974 "New net $name has $drivers drivers and $loads loads."
  }
}
utl::info FLW 975 "[dict size $changed_nets] nets changed ([llength $created_nets] new), dont_touch lifted on\
  [llength $lifted_cells] cells."

# Routing of the changed nets
# Their old wires go, and the router takes the rest as it stands. The route args come from the make include,
# because the router's own option to leave antennas alone is needed here: a cure adds diodes or repeaters.
set wire_before [dict create]
dict for {name net} $changed_nets {
  dict set wire_before $name 0
  if {[$net getWire] ne "NULL"} {
    dict set wire_before $name [[$net getWire] getLength]
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Judged at global route
# The new paths' slack at each loaded corner, from global-route parasitics, before the router runs. With
# SPARE_FIX_GLOBAL_ONLY the stage stops here and keeps its database for a look.
estimate_parasitics -global_routing
set report_nets [expr {[info exists ::env(SPARE_FIX_REPORT_NETS)] ? $::env(SPARE_FIX_REPORT_NETS) : ""}]
foreach pattern $report_nets {
  foreach net [get_nets -quiet $pattern] {
    foreach corner [sta::corners] {
      puts "new path through [get_full_name $net] at [$corner name]"
      report_checks -through $net -path_delay min_max -corner [$corner name] -format end -digits 1
    }
  }
}
if {[info exists ::env(SPARE_FIX_GLOBAL_ONLY)] && $::env(SPARE_FIX_GLOBAL_ONLY)} {
  write_db $::env(RESULTS_DIR)/6_0_metal_fix_grt.odb
  exit
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_metal_fix_drc.rpt {*}$::env(SPARE_FIX_ROUTE_ARGS)

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {name net} $changed_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    utl::error FLW 976 "$name has no wire after routing."
  }
  set after [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
  puts [format "changed wire %s: %.2f um before, %.2f um after" $name \
    [expr {[dict get $wire_before $name] / double($dbu)}] [expr {$after / double($dbu)}]]
}

# Cells after the fix
set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set count_after [llength [$block getInsts]]
set removed [expr {$count_before + [llength $added] - $count_after}]
puts "instances: $count_before before, $count_after after"
if {[llength $added] > 0 || [llength $moved] > 0 || $removed > 0} {
  foreach name [lrange [concat $added $moved] 0 19] {
    puts "changed cell: $name"
  }
  utl::error FLW 977 "The fix added [llength $added], removed $removed and moved or resized [llength $moved] cells."
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
