include = "signoff/figbird_wde.limits.toml"
design = "eco/figbird_wde_eco1.json"

# the functional audit at SS ran past the default hour when the machine was loaded
patience = 2

# core_clk and fab_clk come from one PLL, fab_clk divided by two outside the block with rising edges aligned
related_clocks = [["core_clk", "fab_clk"]]

# Release 1.1: the release 1.0 layout with the netlist change of eco/rtl.patch
# made on its routed database (flow/eco1.tcl)
[files]
synth = "build/eco1/synth/figbird_wde.v"
def = "build/eco1/flow/final/figbird_wde.def"
gds = "build/eco1/flow/final/figbird_wde.gds"

[frozen]
start = "build/flow/final/figbird_wde.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_147032_", "_146961_", "_127949_", "_145122_", "_128105_", "_149562_", "_148866_", "_148865_", "_142761_", "_135470_", "_128104_", "_147055_", "_147054_", "_143054_", "_151775_", "_148867_", "_135469_", "_105687_", "_146935_", "_130510_", "_143147_", "rebuffer14350", "_135682_", "_130481_"]
reason = "gates of the walker's old next-state logic of walker.state, which drive nothing once its four D inputs take the new logic (build/eco1/patch.rpt)"

# the change adds the 85 gates of the synthesized difference and touches
# 269 nets; the ceilings leave room for buffers of a repair and for
# neighbours that the router moves
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 550

# payload bytes of a failed grant read after the failure's cause at the ports
[[goal]]
figure = "bench_failed_read_bytes"
max = 8192

[[rebuilt]]
committed = "views/eco1/figbird_wde.lef"
built = "build/eco1/views/figbird_wde.lef"

[[rebuilt]]
committed = "views/eco1/figbird_wde_*.lib"
built = "build/eco1/views/figbird_wde_*.lib"

[[rebuilt]]
committed = "views/eco1/figbird_wde_*.sdc"
built = "build/eco1/views/figbird_wde_*.sdc"
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x256"

# the kit's model of the two-clock register file has the wrong ports
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# The adapter's grid joins the block's M9 straps, which are its supply pins,
# so the static drop is the block's share from those pins down, with no
# feed points of its own.

# AHB-Lite lets a slave ignore the burst type and protection; every transfer is taken as a single access
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the register slave treats every transfer as a single access, which AHB-Lite allows, so HBURST and HPROT are not used"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the registers are 32-bit words, so the byte address bits are not decoded, and only HTRANS[1] tells an active transfer (NONSEQ or SEQ) from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "descriptor bits 15:10 and 127:96 are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_arcache", "axi_arprot", "axi_arsize"]
reason = "every host read is an INCR burst of 32-byte beats, normal non-secure data access, bufferable and modifiable"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"


[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
reason = "asynchronous resets, each into a two-register synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["link_reset_sync.data_out"]
reason = "the synchronized link reset enters a second two-register synchronizer in core_clk, so the core side sees the link half in reset"

[[crossing]]
scheme = "synchroniser"
from = ["port[*].builder.frame_pointer_gray", "port[*].builder.write_pointer_gray", "port[*].link.read_pointer_gray", "port[*].link.frame_read_pointer_gray", "port[*].link.credit_gray"]
reason = "Gray-coded FIFO pointers and credit counts, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["port[*].link.connected", "port[*].link.flush_ack", "port[*].link.open_ack", "port[*].link.open_rejected", "scheduler.close_request", "scheduler.flush_request", "scheduler.open_request"]
reason = "level request and acknowledge signals of the connection handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["scheduler.port[*].destination"]
to = ["port[*].link.open_addr"]
reason = "the destination is held while open_request is raised and until the link half acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["port[*].builder.frame_records"]
to = ["port[*].link.keep_high", "port[*].link.read_keep_high", "port[*].link.words_left"]
reason = "a frame record is written before the synchronized frame pointer shows it to the link half"

[[crossing]]
scheme = "other"
from = ["port[*].link.*"]
to = ["scan_out"]
reason = "a scan chain that ends in link_clk drives scan_out, which the tester reads only in shift mode, when one clock drives every tree"
