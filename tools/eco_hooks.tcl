source tools/pnr_hooks.tcl

# NETLIST PATCH
# The router's own patch gives the registers, macros and ports of the layout the signals of the new netlist,
# keeps the cells that still serve, and places new cells near their logic for the legalizer. It returns the count
# of nets whose pins changed.
proc hook_eco_patch {netlist} {
  update_netlist $netlist
}
