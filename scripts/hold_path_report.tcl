# The worst hold paths of the cluster at one corner, as flat timing and as the top's own timing with the
# tile's views see them, with the register that each analysis takes as the port budgets' reference
#
# HOLD_PATH_VIEW=flat reads both levels' netlists and parasitics, as scripts/flat_timing.tcl does.
# HOLD_PATH_VIEW=views reads the top's netlist and parasitics with the tile's Liberty view, as the top's
# sign-off does. HOLD_PATH_TO names endpoints whose worst hold path is printed in full in either view.
# This is a report, not a check: it prints the paths and fails only when it can't load or time the design.

set check hold_path_report
set load_only 1
set view [expr {[info exists ::env(HOLD_PATH_VIEW)] ? $::env(HOLD_PATH_VIEW) : "flat"}]

if {$view eq "flat"} {
  source [file join [file dirname [info script]] flat_timing.tcl]
} elseif {$view eq "views"} {
  # The same settings as flat timing, but the tiles are their Liberty view (HOLD_PATH_TILE_LIB).
  proc finish {verdict figure} {
    puts "CHECK $::check $verdict $figure"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
  }
  foreach name {FLAT_CORNER FLAT_TOP FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC HOLD_PATH_TILE_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      finish FAIL "$name is not set"
    }
  }
  set corner $::env(FLAT_CORNER)
  set top $::env(FLAT_TOP)
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
  set libraries {}
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz
                             OA 211120.lib.gz} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
    }
  }
  lappend libraries $::env(HOLD_PATH_TILE_LIB)
  if {[info exists ::env(FLAT_LIBS)]} {
    lappend libraries {*}$::env(FLAT_LIBS)
  }
  foreach file [concat $libraries $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
    if {![file exists $file]} {
      finish FAIL "missing $file"
    }
  }
  if {[catch {
    foreach library $libraries {
      read_liberty $library
    }
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design $top
    read_spef $::env(FLAT_TOP_SPEF)
    set clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(FLAT_TOP_SPEF)
  } message]} {
    finish FAIL "cannot load the top with the tile's view: $message"
  }
} else {
  puts "CHECK $check FAIL HOLD_PATH_VIEW is flat or views, not $view"
  exit 1
}

set hold [worst_slack -min]
if {abs($hold) > 1e6} {
  finish FAIL "nothing is timed"
}

# The reference registers of the port budgets: the constraints' helper is asked again, in the same timing state
puts "\nPort budget references in the $view view at $corner"
foreach clock {clk hclk} {
  if {[catch {at_mean_arrival $clock} reference] || [llength $reference] < 4} {
    finish FAIL "no reference register for $clock: $reference"
  }
  set pin [lindex $reference 3]
  puts [format "REFERENCE %-5s %-70s early %.2f late %.2f ps" $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

set inside_count 0
set registers [all_registers -clock_pins -clock [get_clocks clk]]
foreach pin $registers {
  if {[string match u_tile_* [get_full_name $pin]]} { incr inside_count }
}
puts [format "REGISTERS clk %d, of which %d inside the tiles" [llength $registers] $inside_count]

puts "\nWorst hold endpoints in the $view view at $corner"
report_checks -path_delay min -group_path_count 10 -format end
foreach path [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "WORST %8.2f %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

if {[info exists ::env(HOLD_PATH_TO)]} {
  foreach endpoint $::env(HOLD_PATH_TO) {
    set pins [get_pins -quiet $endpoint]
    if {![llength $pins]} {
      finish FAIL "no pin $endpoint"
    }
    puts "\nPATH to $endpoint in the $view view at $corner"
    report_checks -path_delay min -to $pins -format full_clock_expanded -fields {fanout capacitance slew input_pins} \
      -digits 2
  }
}

# In the flat view, the worst hold path with both ends inside one tile, which the tile's own sign-off times
if {$view eq "flat"} {
  set data {}
  set clocks {}
  foreach pin [all_registers -data_pins] {
    if {[string match u_tile_* [get_full_name $pin]]} { lappend data $pin }
  }
  foreach pin [all_registers -clock_pins] {
    if {[string match u_tile_* [get_full_name $pin]]} { lappend clocks $pin }
  }
  set inside {}
  foreach path [find_timing_paths -from $clocks -to $data -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    if {[lindex [split $from /] 0] eq [lindex [split $to /] 0]} {
      lappend inside $path
    }
  }
  if {![llength $inside]} {
    finish FAIL "no hold path inside a tile"
  }
  set path [lindex $inside 0]
  puts [format "\nINSIDE worst hold path inside one tile: %.2f ps, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay min -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -format full_clock_expanded -fields {fanout capacitance slew input_pins} -digits 2
}

# Paths through named nets, such as those of a metal fix, at both ends of the timing
if {[info exists ::env(HOLD_PATH_THROUGH)]} {
  foreach pattern $::env(HOLD_PATH_THROUGH) {
    set nets [get_nets -quiet $pattern]
    if {![llength $nets]} {
      finish FAIL "no net $pattern"
    }
    foreach net $nets {
      foreach delay {max min} {
        set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
          finish FAIL "no $delay path through [get_full_name $net]"
        }
        set path [lindex $paths 0]
        puts [format "THROUGH %-45s %s %s %8.2f ps %s -> %s" [get_full_name $net] $corner \
          [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}

puts [format "CHECK %s PASS %s view at %s: worst hold %.2f ps" $check $view $corner $hold]
exit 0
