# Options of the router's own tree builder. The skew bound keeps it from
# spending skew on timing, large buffers and a 50 ps slew aim keep the core
# tree under 350 ps, and inverters are left out so that every tree net
# carries the true clock edge. Every level above the leaves gets the wide
# rule, which holds down the trunks' resistance and their coupling to
# signals.
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -max_skew 30 -max_slew 50 -no_inverters -apply_ndr full

# The router's hold repair also pads ends that meet the margin narrowly, up
# to about 6 ps above it. On the routed database of route_7 that put 835
# buffers in for two misses, so there only the ends under the margin get
# cells.
export ECO_HOLD_ARGS = -hold_missed_only

# the router's own repair settings, sourced after the floorplan
export LAYOUT_OPTIONS_TCL = $(CURDIR)/tools/layout_options.tcl

# Setup repair right after the tree changes a few cells at a time. Its
# default steps resized over 11,000 cells and added 9,000 to 13,500 buffers
# there, 2.3 to 2.9% of the area, for about a hundred ends that missed on
# estimated wires, while the repair at global route closed the same ends
# with 0.1%.
export TREE_SETUP_ARGS = -few_cells
