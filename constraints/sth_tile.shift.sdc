source /opt/signoff/sdc.tcl

# every clock mux selects clk_scan, the reset synchronizers are bypassed and the cluster controls are held low
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI. The case is set on the flops' own pins, not on scan_en, because a clock gate whose
# test enable is held at 1 passes no edge in the timer, and scan_en is that test enable.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
# The functional clocks end at the clock muxes, which select clk_scan. They are held so that the timer does not
# take them for data inputs.
set_case_analysis 0 [get_ports {clk_strm clk_shift clk_apb}]

# clk_scan, the tile's test phase
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_*]
set_load 10 [all_outputs]
set_load 20 [get_ports -filter "direction == output" clus_*]

# scan chains
set scan [at_mean_arrival clk_scan]
set_input_delay {*}$scan -max 5000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
# The lockup latches open at the falling edge, and the next tile samples on its own phase 2.5 ns after this
# one's next rising edge, so scan_out has 7.5 ns after the latch opens. The budget keeps 2.5 ns of it outside.
set_output_delay {*}$scan -max 2500 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# functional ports, which meet registers of the hub and the cluster on other phases; scan_en reaches only the
# clock gates here, and is held for the whole shift
set inputs [get_ports -filter "direction == input" {strm_in_* cfg_* shift_slot clus_tail* scan_en}]
set outputs [get_ports -filter "direction == output" {strm_out_* cfg_ack sts_* clus_head*}]
set_input_delay {*}$scan -max 5000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 5000 $outputs
set_output_delay {*}$scan -min 0 $outputs

# apb, whose read data passes from apb_psel to apb_prdata through the read OR bus gate, so the two budgets leave
# that gate 1 ns of the phase
set_input_delay {*}$scan -max 4500 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$scan -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$scan -max 4500 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$scan -min 0 [get_ports -filter "direction == output" apb_*]

# resets
# The bypass makes both resets data of every register while shifting. They stay asynchronous to the phase and
# are bounded by its period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_strm_n rst_apb_n}]
# asynchronous, so no hold relation to the phase
set_false_path -hold -from [get_ports {rst_strm_n rst_apb_n}]
