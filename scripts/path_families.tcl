# Setup paths at SS grouped into families, for a timing budget
#
# A family is a start and an end with their bit, stage and tile indices taken out. A routed block is read from
# its database (PATHS_DB, PATHS_SPEF); a top with its blocks is read flat as the flat timing check reads it.
# Every endpoint under PATHS_SLACK_PS is counted.

if {[info exists ::env(PATHS_DB)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz
                             OA 211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_$release
    }
  }
  foreach library $::env(PATHS_LIBS) {
    read_liberty $library
  }
  read_db $::env(PATHS_DB)
  read_spef $::env(PATHS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(PATHS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(PATHS_SPEF)
} else {
  set check path_families
  set load_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
}

proc family {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {u_tile_[0-9]_[0-9]} $name {u_tile_*} name
  regsub -all {\$_[A-Z_]+_} $name {} name
  regsub {/[A-Z]+[0-9]*$} $name {} name
  return $name
}

set limit [expr {[info exists ::env(PATHS_SLACK_PS)] ? $::env(PATHS_SLACK_PS) : 0}]
set families {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack] {
  set key "[family [get_full_name [get_property $path_end startpoint]]] -> [family [get_full_name [get_property $path_end endpoint]]]"
  set slack [get_property $path_end slack]
  if {![dict exists $families $key]} {
    dict set families $key [list $slack 0 [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  set entry [dict get $families $key]
  lset entry 1 [expr {[lindex $entry 1] + 1}]
  dict set families $key $entry
}

puts "worst setup [format %.1f [worst_slack -max]] ps"
set rows [lsort -real -index 1 [lmap {key entry} $families { list $key [lindex $entry 0] [lindex $entry 1] [lindex $entry 2] [lindex $entry 3] }]]
foreach row $rows {
  lassign $row key slack count start end
  puts [format "FAMILY %7.1f ps %5d ends  %s   (worst %s to %s)" $slack $count $key $start $end]
}
