# Scan chains and register cells of the routed top of release 1.0
#
# For each register: its cell and, for a scan flop, where its scan input comes from through buffers and
# inverters. For each scan output port: the same. The ECO's target netlist is built from this, so that the
# registers of release 1.1 keep the cells and chains of release 1.0.
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

proc is_repeater {master} {
  set name [$master getName]
  return [expr {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $name] ? 1 : 0}]
}

# The source of a net through repeaters: "port NAME", "pin INSTANCE PIN" or "none", and the inversions met
proc source_of {net} {
  set inversions 0
  while {1} {
    if {$net eq "NULL"} {
      return [list none {} {} $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] {} $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none {} {} $inversions]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [is_repeater $master]} {
      if {[string match *INV* [$master getName]]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list pin [$inst getName] [[$driver getMTerm] getName] $inversions]
  }
}

set out [open $::env(ECO_SCAN_RECORD) w]
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  incr registers
  set line [list register [$inst getName] [$master getName]]
  if {[string match SDFH* [$master getName]]} {
    lappend line {*}[source_of [[$inst findITerm SI] getNet]]
    lappend line {*}[source_of [[$inst findITerm SE] getNet]]
  }
  puts $out [join $line \t]
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    puts $out [join [list output [$bterm getName] {*}[source_of [$bterm getNet]]] \t]
    incr ports
  }
}
close $out
utl::info FLW 940 "Recorded $registers registers and $ports scan outputs."
