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

# supply bumps in a checkerboard at 25 um, written by scripts/bump_sources.py from the floorplan DEF
[power]
sources.VDD = [["M9", 10.680, 4.500], ["M9", 10.680, 12.500], ["M9", 10.680, 20.500], ["M9", 53.880, 4.500], ["M9", 53.880, 12.500], ["M9", 53.880, 20.500], ["M9", 118.680, 4.500], ["M9", 118.680, 12.500], ["M9", 118.680, 20.500], ["M9", 161.880, 4.500], ["M9", 161.880, 12.500], ["M9", 161.880, 20.500], ["M9", 205.080, 4.500], ["M9", 205.080, 12.500], ["M9", 205.080, 20.500], ["M9", 269.880, 4.500], ["M9", 269.880, 12.500], ["M9", 269.880, 20.500], ["M9", 313.080, 4.500], ["M9", 313.080, 12.500], ["M9", 313.080, 20.500], ["M9", 32.280, 29.500], ["M9", 32.280, 37.500], ["M9", 32.280, 45.500], ["M9", 97.080, 29.500], ["M9", 97.080, 37.500], ["M9", 97.080, 45.500], ["M9", 140.280, 29.500], ["M9", 140.280, 37.500], ["M9", 140.280, 45.500], ["M9", 183.480, 29.500], ["M9", 183.480, 37.500], ["M9", 183.480, 45.500], ["M9", 248.280, 29.500], ["M9", 248.280, 37.500], ["M9", 248.280, 45.500], ["M9", 291.480, 29.500], ["M9", 291.480, 37.500], ["M9", 291.480, 45.500], ["M9", 334.680, 29.500], ["M9", 334.680, 37.500], ["M9", 334.680, 45.500], ["M9", 10.680, 54.500], ["M9", 10.680, 62.500], ["M9", 10.680, 70.500], ["M9", 53.880, 54.500], ["M9", 53.880, 62.500], ["M9", 53.880, 70.500], ["M9", 118.680, 54.500], ["M9", 118.680, 62.500], ["M9", 118.680, 70.500], ["M9", 161.880, 54.500], ["M9", 161.880, 62.500], ["M9", 161.880, 70.500], ["M9", 205.080, 54.500], ["M9", 205.080, 62.500], ["M9", 205.080, 70.500], ["M9", 269.880, 54.500], ["M9", 269.880, 62.500], ["M9", 269.880, 70.500], ["M9", 313.080, 54.500], ["M9", 313.080, 62.500], ["M9", 313.080, 70.500], ["M9", 32.280, 79.500], ["M9", 32.280, 87.500], ["M9", 32.280, 95.500], ["M9", 97.080, 79.500], ["M9", 97.080, 87.500], ["M9", 97.080, 95.500], ["M9", 140.280, 79.500], ["M9", 140.280, 87.500], ["M9", 140.280, 95.500], ["M9", 183.480, 79.500], ["M9", 183.480, 87.500], ["M9", 183.480, 95.500], ["M9", 248.280, 79.500], ["M9", 248.280, 87.500], ["M9", 248.280, 95.500], ["M9", 291.480, 79.500], ["M9", 291.480, 87.500], ["M9", 291.480, 95.500], ["M9", 334.680, 79.500], ["M9", 334.680, 87.500], ["M9", 334.680, 95.500], ["M9", 10.680, 104.500], ["M9", 10.680, 112.500], ["M9", 10.680, 120.500], ["M9", 53.880, 104.500], ["M9", 53.880, 112.500], ["M9", 53.880, 120.500], ["M9", 118.680, 104.500], ["M9", 118.680, 112.500], ["M9", 118.680, 120.500], ["M9", 161.880, 104.500], ["M9", 161.880, 112.500], ["M9", 161.880, 120.500], ["M9", 205.080, 104.500], ["M9", 205.080, 112.500], ["M9", 205.080, 120.500], ["M9", 269.880, 104.500], ["M9", 269.880, 112.500], ["M9", 269.880, 120.500], ["M9", 313.080, 104.500], ["M9", 313.080, 112.500], ["M9", 313.080, 120.500], ["M9", 32.280, 129.500], ["M9", 32.280, 137.500], ["M9", 32.280, 145.500], ["M9", 97.080, 129.500], ["M9", 97.080, 137.500], ["M9", 97.080, 145.500], ["M9", 140.280, 129.500], ["M9", 140.280, 137.500], ["M9", 140.280, 145.500], ["M9", 183.480, 129.500], ["M9", 183.480, 137.500], ["M9", 183.480, 145.500], ["M9", 248.280, 129.500], ["M9", 248.280, 137.500], ["M9", 248.280, 145.500], ["M9", 291.480, 129.500], ["M9", 291.480, 137.500], ["M9", 291.480, 145.500], ["M9", 334.680, 129.500], ["M9", 334.680, 137.500], ["M9", 334.680, 145.500], ["M9", 10.680, 154.500], ["M9", 10.680, 162.500], ["M9", 10.680, 170.500], ["M9", 53.880, 154.500], ["M9", 53.880, 162.500], ["M9", 53.880, 170.500], ["M9", 118.680, 154.500], ["M9", 118.680, 162.500], ["M9", 118.680, 170.500], ["M9", 161.880, 154.500], ["M9", 161.880, 162.500], ["M9", 161.880, 170.500], ["M9", 205.080, 154.500], ["M9", 205.080, 162.500], ["M9", 205.080, 170.500], ["M9", 269.880, 154.500], ["M9", 269.880, 162.500], ["M9", 269.880, 170.500], ["M9", 313.080, 154.500], ["M9", 313.080, 162.500], ["M9", 313.080, 170.500], ["M9", 32.280, 179.500], ["M9", 32.280, 187.500], ["M9", 32.280, 195.500], ["M9", 97.080, 179.500], ["M9", 97.080, 187.500], ["M9", 97.080, 195.500], ["M9", 140.280, 179.500], ["M9", 140.280, 187.500], ["M9", 140.280, 195.500], ["M9", 183.480, 179.500], ["M9", 183.480, 187.500], ["M9", 183.480, 195.500], ["M9", 248.280, 179.500], ["M9", 248.280, 187.500], ["M9", 248.280, 195.500], ["M9", 291.480, 179.500], ["M9", 291.480, 187.500], ["M9", 291.480, 195.500], ["M9", 334.680, 179.500], ["M9", 334.680, 187.500], ["M9", 334.680, 195.500], ["M9", 10.680, 204.500], ["M9", 10.680, 212.500], ["M9", 10.680, 220.500], ["M9", 53.880, 204.500], ["M9", 53.880, 212.500], ["M9", 53.880, 220.500], ["M9", 118.680, 204.500], ["M9", 118.680, 212.500], ["M9", 118.680, 220.500], ["M9", 161.880, 204.500], ["M9", 161.880, 212.500], ["M9", 161.880, 220.500], ["M9", 205.080, 204.500], ["M9", 205.080, 212.500], ["M9", 205.080, 220.500], ["M9", 269.880, 204.500], ["M9", 269.880, 212.500], ["M9", 269.880, 220.500], ["M9", 313.080, 204.500], ["M9", 313.080, 212.500], ["M9", 313.080, 220.500], ["M9", 32.280, 229.500], ["M9", 32.280, 237.500], ["M9", 32.280, 237.879], ["M9", 97.080, 229.500], ["M9", 97.080, 237.500], ["M9", 97.080, 237.879], ["M9", 140.280, 229.500], ["M9", 140.280, 237.500], ["M9", 140.280, 237.879], ["M9", 183.480, 229.500], ["M9", 183.480, 237.500], ["M9", 183.480, 237.879], ["M9", 248.280, 229.500], ["M9", 248.280, 237.500], ["M9", 248.280, 237.879], ["M9", 291.480, 229.500], ["M9", 291.480, 237.500], ["M9", 291.480, 237.879], ["M9", 334.680, 229.500], ["M9", 334.680, 237.500], ["M9", 334.680, 237.879]]
sources.VSS = [["M9", 48.280, 4.500], ["M9", 48.280, 12.500], ["M9", 48.280, 20.500], ["M9", 91.480, 4.500], ["M9", 91.480, 12.500], ["M9", 91.480, 20.500], ["M9", 134.680, 4.500], ["M9", 134.680, 12.500], ["M9", 134.680, 20.500], ["M9", 177.880, 4.500], ["M9", 177.880, 12.500], ["M9", 177.880, 20.500], ["M9", 242.680, 4.500], ["M9", 242.680, 12.500], ["M9", 242.680, 20.500], ["M9", 285.880, 4.500], ["M9", 285.880, 12.500], ["M9", 285.880, 20.500], ["M9", 329.080, 4.500], ["M9", 329.080, 12.500], ["M9", 329.080, 20.500], ["M9", 5.080, 29.500], ["M9", 5.080, 37.500], ["M9", 5.080, 45.500], ["M9", 69.880, 29.500], ["M9", 69.880, 37.500], ["M9", 69.880, 45.500], ["M9", 113.080, 29.500], ["M9", 113.080, 37.500], ["M9", 113.080, 45.500], ["M9", 156.280, 29.500], ["M9", 156.280, 37.500], ["M9", 156.280, 45.500], ["M9", 221.080, 29.500], ["M9", 221.080, 37.500], ["M9", 221.080, 45.500], ["M9", 264.280, 29.500], ["M9", 264.280, 37.500], ["M9", 264.280, 45.500], ["M9", 307.480, 29.500], ["M9", 307.480, 37.500], ["M9", 307.480, 45.500], ["M9", 48.280, 54.500], ["M9", 48.280, 62.500], ["M9", 48.280, 70.500], ["M9", 91.480, 54.500], ["M9", 91.480, 62.500], ["M9", 91.480, 70.500], ["M9", 134.680, 54.500], ["M9", 134.680, 62.500], ["M9", 134.680, 70.500], ["M9", 177.880, 54.500], ["M9", 177.880, 62.500], ["M9", 177.880, 70.500], ["M9", 242.680, 54.500], ["M9", 242.680, 62.500], ["M9", 242.680, 70.500], ["M9", 285.880, 54.500], ["M9", 285.880, 62.500], ["M9", 285.880, 70.500], ["M9", 329.080, 54.500], ["M9", 329.080, 62.500], ["M9", 329.080, 70.500], ["M9", 5.080, 79.500], ["M9", 5.080, 87.500], ["M9", 5.080, 95.500], ["M9", 69.880, 79.500], ["M9", 69.880, 87.500], ["M9", 69.880, 95.500], ["M9", 113.080, 79.500], ["M9", 113.080, 87.500], ["M9", 113.080, 95.500], ["M9", 156.280, 79.500], ["M9", 156.280, 87.500], ["M9", 156.280, 95.500], ["M9", 221.080, 79.500], ["M9", 221.080, 87.500], ["M9", 221.080, 95.500], ["M9", 264.280, 79.500], ["M9", 264.280, 87.500], ["M9", 264.280, 95.500], ["M9", 307.480, 79.500], ["M9", 307.480, 87.500], ["M9", 307.480, 95.500], ["M9", 48.280, 104.500], ["M9", 48.280, 112.500], ["M9", 48.280, 120.500], ["M9", 91.480, 104.500], ["M9", 91.480, 112.500], ["M9", 91.480, 120.500], ["M9", 134.680, 104.500], ["M9", 134.680, 112.500], ["M9", 134.680, 120.500], ["M9", 177.880, 104.500], ["M9", 177.880, 112.500], ["M9", 177.880, 120.500], ["M9", 242.680, 104.500], ["M9", 242.680, 112.500], ["M9", 242.680, 120.500], ["M9", 285.880, 104.500], ["M9", 285.880, 112.500], ["M9", 285.880, 120.500], ["M9", 329.080, 104.500], ["M9", 329.080, 112.500], ["M9", 329.080, 120.500], ["M9", 5.080, 129.500], ["M9", 5.080, 137.500], ["M9", 5.080, 145.500], ["M9", 69.880, 129.500], ["M9", 69.880, 137.500], ["M9", 69.880, 145.500], ["M9", 113.080, 129.500], ["M9", 113.080, 137.500], ["M9", 113.080, 145.500], ["M9", 156.280, 129.500], ["M9", 156.280, 137.500], ["M9", 156.280, 145.500], ["M9", 221.080, 129.500], ["M9", 221.080, 137.500], ["M9", 221.080, 145.500], ["M9", 264.280, 129.500], ["M9", 264.280, 137.500], ["M9", 264.280, 145.500], ["M9", 307.480, 129.500], ["M9", 307.480, 137.500], ["M9", 307.480, 145.500], ["M9", 48.280, 154.500], ["M9", 48.280, 162.500], ["M9", 48.280, 170.500], ["M9", 91.480, 154.500], ["M9", 91.480, 162.500], ["M9", 91.480, 170.500], ["M9", 134.680, 154.500], ["M9", 134.680, 162.500], ["M9", 134.680, 170.500], ["M9", 177.880, 154.500], ["M9", 177.880, 162.500], ["M9", 177.880, 170.500], ["M9", 242.680, 154.500], ["M9", 242.680, 162.500], ["M9", 242.680, 170.500], ["M9", 285.880, 154.500], ["M9", 285.880, 162.500], ["M9", 285.880, 170.500], ["M9", 329.080, 154.500], ["M9", 329.080, 162.500], ["M9", 329.080, 170.500], ["M9", 5.080, 179.500], ["M9", 5.080, 187.500], ["M9", 5.080, 195.500], ["M9", 69.880, 179.500], ["M9", 69.880, 187.500], ["M9", 69.880, 195.500], ["M9", 113.080, 179.500], ["M9", 113.080, 187.500], ["M9", 113.080, 195.500], ["M9", 156.280, 179.500], ["M9", 156.280, 187.500], ["M9", 156.280, 195.500], ["M9", 221.080, 179.500], ["M9", 221.080, 187.500], ["M9", 221.080, 195.500], ["M9", 264.280, 179.500], ["M9", 264.280, 187.500], ["M9", 264.280, 195.500], ["M9", 307.480, 179.500], ["M9", 307.480, 187.500], ["M9", 307.480, 195.500], ["M9", 48.280, 204.500], ["M9", 48.280, 212.500], ["M9", 48.280, 220.500], ["M9", 91.480, 204.500], ["M9", 91.480, 212.500], ["M9", 91.480, 220.500], ["M9", 134.680, 204.500], ["M9", 134.680, 212.500], ["M9", 134.680, 220.500], ["M9", 177.880, 204.500], ["M9", 177.880, 212.500], ["M9", 177.880, 220.500], ["M9", 242.680, 204.500], ["M9", 242.680, 212.500], ["M9", 242.680, 220.500], ["M9", 285.880, 204.500], ["M9", 285.880, 212.500], ["M9", 285.880, 220.500], ["M9", 329.080, 204.500], ["M9", 329.080, 212.500], ["M9", 329.080, 220.500], ["M9", 5.080, 229.500], ["M9", 5.080, 237.500], ["M9", 5.080, 237.879], ["M9", 69.880, 229.500], ["M9", 69.880, 237.500], ["M9", 69.880, 237.879], ["M9", 113.080, 229.500], ["M9", 113.080, 237.500], ["M9", 113.080, 237.879], ["M9", 156.280, 229.500], ["M9", 156.280, 237.500], ["M9", 156.280, 237.879], ["M9", 221.080, 229.500], ["M9", 221.080, 237.500], ["M9", 221.080, 237.879], ["M9", 264.280, 229.500], ["M9", 264.280, 237.500], ["M9", 264.280, 237.879], ["M9", 307.480, 229.500], ["M9", 307.480, 237.500], ["M9", 307.480, 237.879]]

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
