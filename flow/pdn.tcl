# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, pins on the top straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M8 straps sit in the gaps between M6 pairs, so that no stacked via from M6
# meets an M8 strap of the other net
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 2.749
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.0 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 carries signals, so M6 reaches the mesh through stacked vias. Their cuts
# are spaced for the wider V8 rule, which also clears the V6 and V7 spacing.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros, supply pins on M4 under the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
