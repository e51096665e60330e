# Netlist step of the ECO, sourced by flow/cluster_eco/eco.tcl
#
# laypnr's update_netlist changes the routed design until its registers, blocks and ports get the signals of
# the target netlist, keeps every cell that still serves and gives the new ones a place near their logic.
update_netlist $::env(ECO_TARGET_NETLIST)
