# Flat setup and hold across the hierarchy, in one mode at one corner

if {![info exists check]} {
  set check flat_timing
  set load_only 0
}

proc finish {verdict figure} {
  puts "CHECK $::check $verdict $figure"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# An environment setting, required unless it has a default
proc setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {![llength $args]} {
    finish FAIL "$name is not set"
  }
  return [lindex $args 0]
}

# Settings
# FLAT_CORNER is the kit's name of the corner (SS or FF). FLAT_BLOCKS pairs each hardened module with
# its SPEF at that corner, as module=file.
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE func]
if {$load_only} {
  set check ${check}_[string tolower $corner]
} else {
  set check ${check}_${mode}_[string tolower $corner]
}
set platform [setting PLATFORM_DIR [setting FLOW_HOME]/platforms/asap7]
set top [setting FLAT_TOP]
set netlists [setting FLAT_NETLISTS]
set top_spef [setting FLAT_TOP_SPEF]
set sdc [setting FLAT_SDC]
set blocks {}
foreach pair [setting FLAT_BLOCKS] {
  lassign [split $pair =] module spef
  if {$spef eq ""} {
    finish FAIL "FLAT_BLOCKS wants module=file, not $pair"
  }
  dict set blocks $module $spef
}

# The kit holds two releases of some libraries at FF, so each is named by its date as the flow names it.
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz
                           OA 211120.lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
  }
}
lappend libraries {*}[setting FLAT_LIBS {}]

foreach file [concat $libraries $netlists $top_spef [dict values $blocks] $sdc] {
  if {![file exists $file]} {
    finish FAIL "missing $file"
  }
}

# The design that a SPEF names in its header
proc spef_design {file} {
  set channel [open $file]
  set header [read $channel 4000]
  close $channel
  if {[regexp {\*DESIGN\s+"([^"]*)"} $header -> design]} {
    return $design
  }
  return ""
}

foreach {module spef} [concat $top $top_spef $blocks] {
  if {[spef_design $spef] ne $module} {
    finish FAIL "$spef describes '[spef_design $spef]', not $module"
  }
}

# Design
# Linked from Liberty alone, so the hierarchy stays and each block's parasitics go on its instances.
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top
} message]} {
  finish FAIL "cannot link $top: $message"
}

set instances {}
dict for {module spef} $blocks {
  set found [get_cells -quiet -hierarchical -filter "ref_name == $module" *]
  if {![llength $found]} {
    finish FAIL "no instance of $module in $top"
  }
  foreach cell $found {
    dict set instances [get_full_name $cell] $spef
  }
}
puts "Blocks: [dict keys $instances]"

# Parasitics
# They are read again after the constraints, because a load that the SDC sets after a SPEF is timed
# wrongly until the SPEF is read once more.
proc read_parasitics {} {
  read_spef $::top_spef
  dict for {instance spef} $::instances {
    read_spef -path $instance $spef
  }
}

# Constraints
# The clock tree is built, so the port budgets count from the registers' mean clock arrival.
set clock_tree_built 1
if {[catch {
  read_parasitics
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_parasitics
} message]} {
  finish FAIL "cannot read parasitics or constraints: $message"
}

# Tie cells, constant ports and unread outputs may have no parasitics. Other drivers without them mean
# that a SPEF belongs to another netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set cells [llength [get_cells -hierarchical -filter "is_hierarchical == false" *]]
set allowed [expr {10 + $cells / 1000}]
set unannotated {}
foreach name [lrange [split $annotation \n] 1 end] {
  set name [string trim $name]
  if {[string match Found* $name]} break
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || [string match *constant [get_property $pin activity]]} continue
  if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  lappend unannotated $name
  if {[llength $unannotated] > $allowed} break
}
puts "Drivers without parasitics: [llength $unannotated] [lrange $unannotated 0 9]"
if {[llength $unannotated] > $allowed} {
  finish FAIL "parasitics missing at over $allowed drivers in $cells cells, so a SPEF does not fit its netlist"
}

if {$load_only} {
  return
}

# Worst paths
set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  finish FAIL "nothing is timed in mode $mode"
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Paths across block boundaries
set boundary [get_pins [lmap instance [dict keys $instances] { string cat $instance /* }]]
set crossing {}
foreach side {max min} {
  set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    dict set crossing $side [format %.1f [get_property [lindex $paths 0] slack]]
  } else {
    dict set crossing $side none
  }
  report_checks -through $boundary -path_delay $side -group_path_count 5 -format end
  report_checks -through $boundary -path_delay $side -format full_clock_expanded -fields {fanout capacitance slew}
}

# Bars
# Setup is held to its bar at SS and hold at FF, for the whole design and for the paths across blocks alike.
# Every other figure must not be negative, and a design without paths across blocks fails.
set setup_bar [setting FLAT_SETUP_BAR_PS [expr {$corner eq "SS" ? 20 : 0}]]
set hold_bar [setting FLAT_HOLD_BAR_PS [expr {$corner eq "FF" ? 5 : 0}]]
set figure [format "setup %.1f ps, hold %.1f ps (across blocks %s and %s; bars %s and %s ps)" $setup $hold \
  [dict get $crossing max] [dict get $crossing min] $setup_bar $hold_bar]
set below {}
foreach {name slack bar} [list setup $setup $setup_bar hold $hold $hold_bar \
                            "setup across blocks" [dict get $crossing max] $setup_bar \
                            "hold across blocks" [dict get $crossing min] $hold_bar] {
  if {$slack eq "none" || $slack < $bar} {
    lappend below $name
  }
}
if {[llength $below]} {
  finish FAIL "$figure, below the bar: [join $below {, }]"
}
finish PASS $figure
