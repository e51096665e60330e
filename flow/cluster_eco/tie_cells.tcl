# Tie cells of a routed database, and those whose output reaches no pin
read_db $::env(STAGE_DB)
set total 0
set idle {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  incr total
  set loads 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} {
      continue
    }
    incr loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      incr loads [$other isInputSignal]
    }
  }
  if {$loads == 0} {
    lappend idle [$inst getName]
  }
}
puts "TIES $::env(STAGE_NAME): $total tie cells, [llength $idle] without a load [lrange $idle 0 3]"
