# attn_cluster constraints for the timing views of the 1.2 GHz grade

# write_timing_model counts a port's driving cell into every arc of the view, and the chip then counts its
# own driver on top. So the shared constraints are read here with set_driving_cell set aside.
rename set_driving_cell cluster_views_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] cluster_1200.sdc]
rename set_driving_cell {}
rename cluster_views_driving_cell set_driving_cell
