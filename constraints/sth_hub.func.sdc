# times in ps, loads in fF

# stream clock
create_clock -name clk_strm -period 1000 [get_ports clk_strm]

# shift clock, taken after the divider's buffer because a clock on the counter's own output stops the tree builder
set shift_buffer [get_cells -hierarchical -filter "ref_name =~ BUF*" *u_shift_div*u_shift_buf*]
set shift_root [get_pins -of_objects $shift_buffer -filter "direction == output"]
create_generated_clock -name clk_shift -source [get_ports clk_strm] -divide_by 4 $shift_root

# forwarded cluster clocks, through the clock gate of each tile
foreach n {0 1 2 3 4 5 6 7} {
  create_generated_clock -name clus${n}_shift_clk -source $shift_root -master_clock clk_shift -combinational \
    [get_ports clus${n}_shift_clk]
}

# register clock
create_clock -name clk_apb -period 10000 [get_ports clk_apb]

# The phase generator runs only in shift mode. Here clk_test is held at 0 and the four phases at their reset
# values, so that the tiles' scan clocks and test_ph0_out stay still.
set_case_analysis 0 [get_ports clk_test]
foreach {name value} {u_ph0_buf 0 u_ph1_buf 0 u_ph2_inv 1 u_ph3_inv 1} {
  set cell [get_cells -hierarchical -filter "ref_name =~ BUF* || ref_name =~ INV*" *u_phase_gen*$name*]
  set_case_analysis $value [get_pins -of_objects $cell -filter "direction == output"]
}

# every clock
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# func mode: the clock muxes select the functional clocks and the scan flops take their data inputs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk_strm clk_apb clk_test}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {rst_* strm_in_* clus*_tail* test_mode test_scan_en test_si*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_load 20 [get_ports {clus*_head clus*_shift_clk clus*_scan_en clus*_capture}]
set_load 10 [get_ports {strm_out_* apb_pr* apb_pslverr test_so* test_ph0_out}]

source /opt/signoff/sdc.tcl

# stream ports, 650 ps outside
set stream [at_mean_arrival clk_strm]
set_input_delay {*}$stream -max 650 [get_ports strm_in_*]
set_input_delay {*}$stream -min 0 [get_ports strm_in_*]
set_output_delay {*}$stream -max 650 [get_ports strm_out_*]
set_output_delay {*}$stream -min 0 [get_ports strm_out_*]

# cluster chain ports, against each forwarded clock at its pin
foreach n {0 1 2 3 4 5 6 7} {
  set cluster [at_mean_arrival clus${n}_shift_clk]
  set_input_delay {*}$cluster -max 1800 [get_ports clus${n}_tail*]
  set_input_delay {*}$cluster -min 0 [get_ports clus${n}_tail*]
  set_output_delay {*}$cluster -max 1800 [get_ports "clus${n}_head* clus${n}_scan_en clus${n}_capture"]
  set_output_delay {*}$cluster -min 0 [get_ports "clus${n}_head* clus${n}_scan_en clus${n}_capture"]
}

# apb ports
set register [at_mean_arrival clk_apb]
set_input_delay {*}$register -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$register -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$register -max 4500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$register -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# clk_apb is asynchronous to the stream clocks. Every crossing ends in a two-stage synchronizer or in data held
# stable behind one, so its wire is bounded to one stream period and its hold check is dropped.
set_max_delay -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_strm] 1000
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_strm]
set_max_delay -ignore_clock_latency -from [get_clocks clk_strm] -to [get_clocks clk_apb] 1000
set_false_path -hold -from [get_clocks clk_strm] -to [get_clocks clk_apb]

# The resets are asynchronous. Each reaches its domains through synchronizers, whose clear passes the assertion on
# at once, and the stream reset also forces the cluster controls low through the tiles. The stream reset is bounded
# by one shift period, in which those controls must fall, and the apb reset by one apb period.
set_max_delay -ignore_clock_latency -from [get_ports rst_strm_n] 4000
set_max_delay -ignore_clock_latency -from [get_ports rst_apb_n] 10000
set_false_path -hold -from [get_ports {rst_strm_n rst_apb_n}]

# The scan channels carry nothing while test_scan_en is 0, so nothing here samples them in step with a clock.
# test_so is bounded like an asynchronous port, to one stream period, with no hold check. test_si reaches only
# T0's scan inputs, which T0's view does not time in this mode, since its flops take D.
set_max_delay -ignore_clock_latency -to [get_ports test_so*] 1000
set_false_path -hold -to [get_ports test_so*]
