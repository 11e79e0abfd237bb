# times in ps, loads in fF

# test clock
create_clock -name clk_test -period 2500 [get_ports clk_test]

# four phases of the johnson counter, taken after its buffers and inverters because a clock on a counter's own
# output stops the tree builder
set phase_cells {u_ph0_buf u_ph1_buf u_ph2_inv u_ph3_inv}
set phase_edges {{1 5 9} {3 7 11} {5 9 13} {7 11 15}}
foreach index {0 1 2 3} {
  set cell [get_cells -hierarchical -filter "ref_name =~ BUF* || ref_name =~ INV*" \
    *u_phase_gen*[lindex $phase_cells $index]*]
  set phase_root($index) [get_pins -of_objects $cell -filter "direction == output"]
  create_generated_clock -name test_ph$index -source [get_ports clk_test] -edges [lindex $phase_edges $index] \
    $phase_root($index)
}

# test_ph0 as the tester sees it
create_generated_clock -name test_ph0_out -source $phase_root(0) -master_clock test_ph0 -combinational \
  [get_ports test_ph0_out]

# every clock
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode: the clock muxes select the phases
set_case_analysis 1 [get_ports test_mode]
# Every scan flop of the top takes its scan input. The case is set on the flops' own pins, not on test_scan_en,
# because a clock gate whose test enable is held at 1 passes no edge in the timer, and test_scan_en is that test
# enable in the top and in every tile.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]

# The functional clocks are stopped while the chains shift. The hub's muxes pass only the phases, but the tiles
# take clk_strm and clk_apb straight from the ports, and their views would otherwise time functional arcs here.
set_case_analysis 0 [get_ports {clk_strm clk_apb}]

# In test mode each tile's clock muxes drop clk_shift for clk_scan, and the tile holds its cluster clock, scan
# enable and capture low, none of which its timing view can show. The divider's output carries scan data here.
foreach n {0 1 2 3 4 5 6 7} {
  foreach pin {clk_shift clus_shift_clk clus_scan_en clus_capture} {
    set_case_analysis 0 [get_pins u_tile${n}/$pin]
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk_strm clk_apb clk_test}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {rst_* strm_in_* clus*_tail* test_mode test_scan_en test_si*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_load 20 [get_ports {clus*_head clus*_shift_clk clus*_scan_en clus*_capture}]
set_load 10 [get_ports {strm_out_* apb_pr* apb_pslverr test_so* test_ph0_out}]

source /opt/signoff/sdc.tcl

# scan channels
# Each test_si enters chain 2p of T0, which takes it when test_ph1 rises at T0's clock pin and a tree's depth later
# inside. The tester changes test_si within 2.5 ns after test_ph1 falls, half a phase period away from that edge,
# so the budget counts from the fall of test_ph1 at T0's pin.
# With the tiles flat, as in the flat timing check, their own registers stand in the netlist and give the mean.
proc tile_phase {tile phase} {
  if {[get_property [get_cells u_tile$tile] is_hierarchical]} {
    return [at_mean_arrival test_ph$phase]
  }
  list -clock test_ph$phase -reference_pin [get_pins u_tile$tile/clk_scan]
}
set first_tile [linsert [tile_phase 0 1] 2 -clock_fall]
set_input_delay {*}$first_tile -max 2500 [get_ports test_si*]
set_input_delay {*}$first_tile -min 0 [get_ports test_si*]
# Each test_so is driven by a lockup latch of the top, which opens when test_ph0 falls, so the bit is there from
# then until the next fall. The tester strobes it at the next rising edge, half a phase period away from the
# change, with 2.5 ns of that half outside.
set phase [at_mean_arrival test_ph0]
set_output_delay {*}$phase -max 2500 [get_ports test_so*]
set_output_delay {*}$phase -min 0 [get_ports test_so*]

# functional ports meet registers of the chip and the clusters on other phases, so they take the channels' budget
set inputs [get_ports {strm_in_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set outputs [get_ports {strm_out_* apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$phase -max 5000 $inputs
set_input_delay {*}$phase -min 0 $inputs
set_output_delay {*}$phase -max 5000 $outputs
set_output_delay {*}$phase -min 0 $outputs

# each tile's cluster ports on that tile's own phase at its clock pin
foreach tile {0 1 2 3 4 5 6 7} {
  set tile_phase [tile_phase $tile [expr {($tile + 1) % 4}]]
  set_input_delay {*}$tile_phase -max 5000 [get_ports clus${tile}_tail*]
  set_input_delay {*}$tile_phase -min 0 [get_ports clus${tile}_tail*]
  set_output_delay {*}$tile_phase -max 5000 [get_ports clus${tile}_head*]
  set_output_delay {*}$tile_phase -min 0 [get_ports clus${tile}_head*]
}
# In shift mode each tile holds its cluster's shift clock low, so no cluster register takes a head or drives a
# tail, and the cluster ports carry nothing that this level times. Each tile's own shift constraints time its
# side of them, against its own registers' mean arrival, which the tile's view does not show here.
set_false_path -from [get_ports clus*_tail*]
set_false_path -to [get_ports clus*_head*]

# test_scan_en is raised before clk_test starts and held through the whole shift, and it reaches the top's and
# every tile's clock gates, which stand on all four phases. It has no phase of its own, so it is bounded by one
# phase period, as the resets are, with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports test_scan_en] 10000
set_false_path -hold -from [get_ports test_scan_en]

# The synchronizers are bypassed in test mode, so each reset is data of every register, through the tiles too.
# It stays asynchronous to the phases and is bounded to half of one, as the ports are, with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_strm_n rst_apb_n}] 5000
set_false_path -hold -from [get_ports {rst_strm_n rst_apb_n}]
