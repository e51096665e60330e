# Target netlist of the ECO
#
# The synthesized netlist of release 1.1 with the register cells and scan chains of the routed release 1.0,
# so that the ECO changes only what the RTL change needs. Registers that 1.1 adds stay plain flops.
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set db [ord::get_db]

proc output_net {inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "No cell $inst_name for a scan connection."
  }
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${inst_name}_scan"]
    $pin connect $net
  }
  return $net
}

proc source_net {kind name pin inversions} {
  if {$inversions % 2} {
    utl::error FLW 942 "A scan connection from $name passes an odd number of inverters."
  }
  switch $kind {
    pin {
      return [output_net $name $pin]
    }
    port {
      return [[[ord::get_db_block] findBTerm $name] getNet]
    }
  }
  utl::error FLW 943 "A scan connection has no source ($kind $name)."
}

# Register cells of 1.0
set scan_inputs {}
set scan_outputs {}
set swapped 0
set kept 0
set record [open $::env(ECO_SCAN_RECORD)]
while {[gets $record line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "output"} {
    lappend scan_outputs [lrange $fields 1 end]
    continue
  }
  lassign $fields - name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 944 "Register $name of release 1.0 is not in the new netlist."
  }
  set master [$db findMaster $master_name]
  if {[[$inst getMaster] getName] eq $master_name} {
    incr kept
  } elseif {[string match SDFH* $master_name]} {
    set pins {}
    foreach pin {CLK D QN} {
      dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $pins {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    incr swapped
  } else {
    $inst swapMaster $master
    incr swapped
  }
  if {[string match SDFH* $master_name]} {
    lappend scan_inputs [list $inst {*}[lrange $fields 3 6] {*}[lrange $fields 7 10]]
  }
}
close $record
utl::info FLW 945 "Registers of release 1.0: $kept with their cell, $swapped given the cell of the layout."

# Chains
foreach entry $scan_inputs {
  lassign $entry inst kind name pin inversions enable_kind enable_name enable_pin enable_inversions
  [$inst findITerm SI] connect [source_net $kind $name $pin $inversions]
  [$inst findITerm SE] connect [source_net $enable_kind $enable_name $enable_pin $enable_inversions]
}
foreach entry $scan_outputs {
  lassign $entry port_name kind name pin inversions
  set port [$block findBTerm $port_name]
  set net [source_net $kind $name $pin $inversions]
  $port disconnect
  $port connect $net
}

# Tie cells that drive nothing once the chains end on the scan outputs
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    incr loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 946 "Removed $removed tie cells that drive nothing."

# Registers that release 1.1 adds
set added {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] &&
      ![string match ICG* [$master getName]] && ![string match DFFASR* [$master getName]]} {
    lappend added [$inst getName]
  }
}
utl::info FLW 947 "Plain registers added by release 1.1: [llength $added]."
write_verilog $::env(ECO_TARGET_NETLIST)
