include = "signoff/figbird_wde.limits.toml"
design = "design.json"

# the functional audit at SS ran past the default hour when the machine was loaded
patience = 2

# core_clk and fab_clk come from one PLL, fab_clk divided by two outside the block with rising edges aligned
related_clocks = [["core_clk", "fab_clk"]]

[files]
synth = "build/synth/figbird_wde.v"
def = "build/flow/final/figbird_wde.def"
gds = "build/flow/final/figbird_wde.gds"

# the hand-off views in views/ are the ones that make signoff builds
[[rebuilt]]
committed = "views/figbird_wde.lef"
built = "build/views/figbird_wde.lef"

[[rebuilt]]
committed = "views/figbird_wde_*.lib"
built = "build/views/figbird_wde_*.lib"

[[rebuilt]]
committed = "views/figbird_wde_*.sdc"
built = "build/views/figbird_wde_*.sdc"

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

# cases for mutants that the locked bench lets through, and for the window
# access, port stall, pending grant and core reset rules at the ports, each
# run a few seconds
[[extra_bench]]
top = "wde_tb_extra"
files = ["tb/wde_tb_pkg.sv", "tb/wde_host_axi.sv", "tb/wde_link_model.sv", "tb/wde_ahb_master.sv", "tb/wde_desc_source.sv", "tb/wde_tb_extra.sv"]
timescale = "1ns/100fs"
plusargs = ["+test=header", "+test=resume", "+test=credit", "+test=window_hold", "+test=port_stall", "+test=core_reset_ok", "+test=window_order", "+test=link_late", "+test=read_yield", "+test=port_stall_deep +stall_grants=4 +stall_contexts=1 +stall_bytes=4096", "+test=port_stall_deep +stall_grants=249 +stall_contexts=249 +stall_bytes=1024", "+test=port_stall_spread +stall_grants=240", "+test=pending_link_reset", "+test=pending_core_reset", "+test=pending_window", "+test=pending_hold", "+test=pending_refill_append", "+test=pending_held_reset"]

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
from = ["port[*].builder.frame_pointer_gray", "port[*].builder.write_pointer_gray", "port[*].link.read_pointer_gray", "port[*].link.frame_read_pointer_gray", "port[*].link.frame_end_pointer_gray", "port[*].link.credit_gray"]
reason = "Gray-coded FIFO pointers and credit counts, one bit changing at a time, except the link read pointer, which moves two words on when a frame's first word reaches the output register. Its bits arrive within one core period, so a mixed value allows one write, into a word already read"

[[crossing]]
scheme = "synchroniser"
from = ["port[*].link.connected", "port[*].link.flush_ack", "port[*].link.open_ack", "port[*].link.open_rejected", "scheduler.close_request", "scheduler.flush_request", "scheduler.open_request"]
reason = "level request and acknowledge signals of the connection handshake, each held until the other side answers, except that a core reset drops the core-side requests at once and the flush after it closes what the link half had taken up"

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
