# Scan chains of release 1.0, then the tie cells that stitching leaves without a load

source $::env(TILE_FLOW_DIR)/scan_stitch.tcl

set idle 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} continue
    incr loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      incr loads [$other isInputSignal]
    }
  }
  if {$loads == 0} {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$pin isOutputSignal]} {
        $pin disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    incr idle
  }
}
utl::info FLW 907 "Removed $idle tie cells without a load."
