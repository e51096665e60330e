# Cluster top core clock of the 1.2 GHz grade (ps)

# The port budgets stay absolute, so every port path loses the whole 55.5 ps.
if {![info exists clk_period]} {
  set clk_period 833.3
}
