# Functional ECO step of the place-and-route tool (laypnr)
# update_netlist pairs registers, macros and ports by name, proves which nets
# of the routed design still carry the target netlist's signals, and brings in
# gates only where a register, macro or port input needs another signal. New
# gates get a place near their pins, not a legal one, and every net whose pins
# changed loses its detailed wires.
proc take_netlist {netlist} {
  return [update_netlist $netlist]
}
