# attn_tile core clock of the 1.2 GHz grade (ps)

# The lane outputs keep their 160 ps launch budget and the inputs their 190 ps, since both budgets count
# from this period in the shared constraints. The 55.5 ps that the grade takes off the period therefore
# falls once on each link, at the receiving tile's first stage.
if {![info exists clock_period]} {
  set clock_period 833.3
}
