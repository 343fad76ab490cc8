# figbird_wde constraints of the func mode, copied by flow/views.mk from constraints/func.sdc of commit d0febaed356a
# (the procedures that it sources come with the sign-off command)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
# core_clk divided by two outside the block, rising edges aligned with it
create_clock -name fab_clk -period 1882 [get_ports fab_clk]
set_clock_uncertainty -setup 56.5 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# link_clk
create_clock -name link_clk -period 3333 [get_ports link_clk]
set_clock_uncertainty -setup 100 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# functional mode
# the adapter holds scan_en and test_mode low outside test, which turns off shift and the clock gate overrides
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# axi read master
set core_edge [at_mean_arrival core_clk]
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set_input_delay {*}$core_edge -max 470 $axi_inputs
set_input_delay {*}$core_edge -min 0 $axi_inputs
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}]
set_output_delay {*}$core_edge -max 425 $axi_outputs
set_output_delay {*}$core_edge -min 0 $axi_outputs

# descriptors
set desc_inputs [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core_edge -max 375 $desc_inputs
set_input_delay {*}$core_edge -min 0 $desc_inputs
set_output_delay {*}$core_edge -max 375 [get_ports desc_ready]
set_output_delay {*}$core_edge -min 0 [get_ports desc_ready]

# pass-through
set_input_delay {*}$core_edge -max 515 [get_ports pt_in*]
set_input_delay {*}$core_edge -min 0 [get_ports pt_in*]
set_output_delay {*}$core_edge -max 515 [get_ports pt_out*]
set_output_delay {*}$core_edge -min 0 [get_ports pt_out*]

# test ports, 30% of the core period
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_edge -max 282.3 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max 282.3 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# ahb-lite slave
# ahb_hresetn is the HRESETn of the bus, released on a fab_clk edge, so it is timed like the other inputs
set fab_edge [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fab_edge -max 940 $ahb_inputs
set_input_delay {*}$fab_edge -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fab_edge -max 850 $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# port streams
set link_edge [at_mean_arrival link_clk]
set port_inputs [get_ports {port_tx_ready* port_open_accept* port_open_reject* port_closed* port_rrdy*}]
set_input_delay {*}$link_edge -max 1330 $port_inputs
set_input_delay {*}$link_edge -min 0 $port_inputs
set port_outputs [get_ports {port_tx_valid* port_tx_sof* port_tx_eof* port_tx_abort* port_tx_keep* port_tx_data* port_open_req* port_open_addr* port_close_req*}]
set_output_delay {*}$link_edge -max 1330 $port_outputs
set_output_delay {*}$link_edge -min 0 $port_outputs

# core and link crossings
# link_clk is asynchronous to core_clk. Every signal between them goes through a two-register synchronizer, or is held
# stable while a synchronized flag or FIFO pointer qualifies it. The paths are bounded to one core period, which keeps
# the bits of a Gray pointer or a held word together, and have no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# asynchronous resets
# core_rst_n and link_rst_n are asynchronous and each enters a two-register synchronizer in its own domain.
# They get the same one-period bound and no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]
