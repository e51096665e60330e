# The worst setup paths at SS of a routed tile, with the hold cells on each

set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz
                           OA 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_$release
  }
}
read_liberty $::env(PROJECT_DIR)/views/thermal_sensor_ss.lib
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
# A constraint file that sign-off wrote gives times in ns, the kit's libraries in ps.
set scale 1.0
if {[info exists ::env(PATHS_SDC_NS)]} {
  set_cmd_units -time ns
  set scale 1000.0
}
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# Register endpoints, or outputs as well
if {[info exists ::env(PATHS_OUTPUTS)]} {
  set ends [concat [all_registers -data_pins] [all_outputs]]
} else {
  set ends [all_registers -data_pins]
}
set rank 0
foreach path_end [find_timing_paths -path_delay max -to $ends -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  incr rank
  set holds 0
  set hold_delay 0.0
  set previous 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [$pin instance]
    if {[get_property $pin direction] eq "output" && [string match hold* [get_full_name $inst]]} {
      incr holds
      set hold_delay [expr {$hold_delay + ($arrival - $previous) * $scale}]
    }
    set previous $arrival
  }
  puts [format "PATH %2d slack %6.1f ps, %d hold cells of %5.1f ps, %s to %s" $rank \
    [expr {[get_property $path_end slack] * $scale}] $holds $hold_delay \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
