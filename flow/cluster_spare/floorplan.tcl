# Release 1.0's floorplan, with the revision pairs kept as they are

source $::env(CLUSTER_FLOW_DIR)/floorplan.tcl

# Revision pairs
# The flow's dead-logic removal and tie repair come next. Tie repair would replace each tie cell that drives
# a load by new ones beside its loads, and the unconnected half of a pair has no load at all, so both cells
# and their nets are set dont_touch here.
set revision_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $::env(SPARE_REVISION_CELLS) [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  $inst setDoNotTouch 1
  incr revision_cells
}
if {$revision_cells != 16} {
  utl::error FLW 934 "$revision_cells revision tie cells found, 16 expected."
}
utl::info FLW 935 "Set $revision_cells revision tie cells and their nets dont_touch."
