# figbird_wde constraints of the shift mode, copied by flow/views.mk from constraints/shift.sdc of commit d0febaed356a
# (the procedures that it sources come with the sign-off command)
source /opt/signoff/sdc.tcl

# scan_clk
# one shift clock on all three clock ports, to run through every tree
create_clock -name scan_clk -period 10000 [get_ports {core_clk fab_clk link_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# scan_en and test_mode are held high for the whole shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the memory macros have a typical view only and carry twice the derate
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# every port
set scan_edge [at_mean_arrival scan_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_edge -max 3000 $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max 3000 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]
