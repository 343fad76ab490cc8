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
# M6 reaches the mesh through M7 straps under the M9 straps, centre on
# centre. A stacked via from M6 to M9 would leave an M7 pad as wide as the M9
# strap, and M7 allows no wider shape than 0.544 um.
# At a 21.6 um pitch the east FIFOs and the edge cells were fed along M6
# from a VDD strap 16 to 21 um away, and M6 and M7 took three quarters of
# the worst drop. At 10.8 um with this offset a VDD strap runs over every
# FIFO column and along the east edge of the core.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.749
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The V6 bar cuts need 45 nm between them, which the default array of
# 0.322 um leaves short, and V8 needs the 0.114 um pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories, supply pins on M4 under the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

# The FIFO macros are 8.36 um wide, so only one or two core straps of each
# net crossed their M4 pins, and they showed the largest static drop
# (29.1 mV). They get M5 straps of their own at a 1.08 um pitch.
define_pdn_grid -name fifos -voltage_domains CORE -macro -cells {fakeregfile.*} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid fifos -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}
