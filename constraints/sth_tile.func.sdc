source /opt/signoff/sdc.tcl

# functional clocks through the clock muxes
set_case_analysis 0 [get_ports test_mode]
# every scan flop takes D
set_case_analysis 0 [get_ports scan_en]
# clk_scan does not run in this mode. It is held because the clock muxes are built with a consensus term,
# through which the timer would otherwise carry it to every register.
set_case_analysis 0 [get_ports clk_scan]

# clk_strm
create_clock -name clk_strm -period 1000 [get_ports clk_strm]

# clk_shift
# The hub divides clk_strm by four at its clock root, so each rising edge of clk_shift comes with a rising edge of
# clk_strm. The port clock is declared in phase with clk_strm and left related to it, which makes the timer check
# the ring-to-head and tail-to-compactor paths in the one stream cycle that they have.
create_clock -name clk_shift -period 4000 -waveform {0 2000} [get_ports clk_shift]

# forwarded to the cluster from the shift clock gate; the chain ports count from this pin
create_generated_clock -name clus_shift_clk -source [get_ports clk_shift] -divide_by 1 [get_ports clus_shift_clk]

# clk_apb
create_clock -name clk_apb -period 10000 [get_ports clk_apb]

# margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
# Between clk_strm and clk_shift, which the hub brings to these pins on trunks of their own of about 250 ps at FF
# from a common port buffer, the derates of the two trunks alone part the pins by about 32 ps (flat timing of
# run 031), which the pins' ideal edges here do not show. Paths between the two keep 35 ps of hold for it.
set_clock_uncertainty -hold 45 -from [get_clocks clk_strm] -to [get_clocks clk_shift]
# as above, the other way
set_clock_uncertainty -hold 45 -from [get_clocks clk_shift] -to [get_clocks clk_strm]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_*]
set_load 10 [all_outputs]
set_load 20 [get_ports -filter "direction == output" clus_*]

# stream
set strm [at_mean_arrival clk_strm]
set_input_delay {*}$strm -max 800 [get_ports strm_in_*]
set_input_delay {*}$strm -min 0 [get_ports strm_in_*]
set_output_delay {*}$strm -max 800 [get_ports strm_out_*]
set_output_delay {*}$strm -min 0 [get_ports strm_out_*]

# configuration and status
set cfg_inputs [get_ports -filter "direction == input" {cfg_* shift_slot}]
set_input_delay {*}$strm -max 500 $cfg_inputs
set_input_delay {*}$strm -min 0 $cfg_inputs
set_output_delay {*}$strm -max 500 [get_ports {cfg_ack sts_*}]
set_output_delay {*}$strm -min 0 [get_ports {cfg_ack sts_*}]

# cluster chains, against the forwarded clock
set cluster [at_mean_arrival clus_shift_clk]
set_input_delay {*}$cluster -max 1800 [get_ports clus_tail*]
set_input_delay {*}$cluster -min 0 [get_ports clus_tail*]
set_output_delay {*}$cluster -max 1800 [get_ports {clus_head* clus_scan_en clus_capture}]
set_output_delay {*}$cluster -min 0 [get_ports {clus_head* clus_scan_en clus_capture}]

# apb
set apb [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# apb and stream crossings
# Settings reach the stream domain only at an APPLY header, long after their write, and stream values return
# through two-stage synchronizers. The wires of both are bounded to one stream cycle, and hold is not checked
# because the clocks keep no phase.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_strm]
# as above, towards the apb domain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_strm] -to [get_clocks clk_apb]
# no fixed phase between the two clocks
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_strm]
# no fixed phase between the two clocks
set_false_path -hold -from [get_clocks clk_strm] -to [get_clocks clk_apb]

# resets
# Both resets are asynchronous. Each reaches its domains through their synchronizers, whose asynchronous clear
# also forces the cluster controls low at once. Each is bounded by the longest period of the domains it resets.
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_strm_n]
# as above, for the apb domain
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_apb_n]
# asynchronous, so no hold relation to any clock
set_false_path -hold -from [get_ports {rst_strm_n rst_apb_n}]

# scan chains
# The chains shift only in shift mode. Here scan_en keeps every flop on D, so scan_in is not read, and scan_out
# follows the last flop of its chain. Both keep the shift budget on clk_strm for their hold checks alone.
set_input_delay {*}$strm -max 5000 [get_ports scan_in*]
set_input_delay {*}$strm -min 0 [get_ports scan_in*]
set_output_delay {*}$strm -max 5000 [get_ports scan_out*]
set_output_delay {*}$strm -min 0 [get_ports scan_out*]
# no setup relation: scan_in is not read in this mode
set_false_path -setup -from [get_ports scan_in*]
# no setup relation: scan_out carries no data in this mode
set_false_path -setup -to [get_ports scan_out*]
