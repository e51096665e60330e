# Power of one stage at TT under the power-virus activity of a sign-off run

# The activity file names pins as sign-off's gate run saw them. Cells that a later layout adds (hold and
# clock buffers) are not in it and take the activity that the timer propagates to them.
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(POWER_STAGE).odb
set ::clock_tree_built [expr {[string index $::env(POWER_STAGE) 0] >= 4}]
read_sdc $::env(TILE_CONSTRAINTS)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TILE_FLOW_DIR)/clock_tree.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} elseif {[string index $::env(POWER_STAGE) 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Only the file's table is read. Its rates are transitions a second, set here per clock cycle.
namespace eval ::so {}
set channel [open $::env(POWER_ACTIVITY)]
while {[gets $channel line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $channel
set period [expr {[get_property [get_clocks clk] period] * 1e-12}]
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) rate duty
    set_power_activity -pins $pin -activity [expr {$rate * $period}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)] && $name ne "clk"} {
    lassign $::so::activity($name) rate duty
    set_power_activity -input_ports $port -activity [expr {$rate * $period}] -duty $duty
  }
}
puts "POWER annotated pins $annotated"
report_power

# Groups of cells
set groups {clock 0.0 registers 0.0 hold 0.0 repair 0.0 logic 0.0}
set counts {clock 0 registers 0 hold 0 repair 0 logic 0}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match clkbuf* $name] || [string match ICG* $cell]} {
    set group clock
  } elseif {[string match SDF* $cell]} {
    set group registers
  } elseif {[string match hold* $name]} {
    set group hold
  } elseif {[string match BUF* $cell] && ![string match _* $name]} {
    set group repair
  } else {
    set group logic
  }
  set power [lindex [sta::instance_power $inst [sta::cmd_corner]] 3]
  dict incr counts $group
  dict set groups $group [expr {[dict get $groups $group] + $power}]
}
set total 0.0
foreach group {clock registers hold repair logic} {
  set power [dict get $groups $group]
  set total [expr {$total + $power}]
  puts [format "POWER %-10s %6d cells %7.3f mW" $group [dict get $counts $group] [expr {$power * 1e3}]]
}
puts [format "POWER total %7.3f mW" [expr {$total * 1e3}]]
