set db $::env(EQUIVALENCE_DB)
source flow/sth_tile/setup.tcl

# the scan outputs and the lockup latches behind them are left out, as for the release's proof
set strip_ports {scan_out*}
set strip_cells {TAPCELL* FILLER* DECAP*}
set stripped_netlist $::env(STRIPPED_NETLIST)
source flow/lib/strip_ports.tcl
