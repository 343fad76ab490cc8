# Each port keeps its own buffer or tie cell through every repair. Without
# this the repair after the tree took out the input buffer of link_rst_n,
# a repeater alone behind the port that it judged to gain nothing.
set_opt_config -keep_port_buffers 1
