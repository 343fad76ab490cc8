set_thread_count 4

# slow corner cells, then the memory macros
read_liberty $::env(STDCELL_LIBS)
read_liberty $::env(MACRO_LIBS)

# the platform's barred sizes and scan cells, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}

# rvt is read only for the clock gate cell that the rtl instantiates
set_dont_use {*_ASAP7_75t_R}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a select that is unknown after power-up must not leave an output unknown in a four-state
# simulation of the gates where the rtl has a value
set_design_rules -needed_arms

read_rtl -top figbird_wde [lrange $argv 2 end]
read_sdc -read_dir /opt/signoff [lindex $argv 1]

# clock gate cells of the wde_clock_gate wrapper
set_dont_touch [get_cells -hierarchical *.gate_cell]

# port budgets count from the mean clock arrival at the registers, so the tree must not shift them
set_layout_estimate -figures {latency 0}

set out_dir [lindex $argv 0]
synthesize -stages $out_dir/stages
write_netlist $out_dir/figbird_wde.v

# reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
foreach clock {core_clk fab_clk link_clk} {
  report_checks -to [get_clocks $clock] -path_count 10 -format end >> $out_dir/clocks.rpt
}
