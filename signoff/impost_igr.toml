include = "signoff/impost_igr.limits.toml"
design = "designs/impost_igr.json"
patience = 3

# the partition's views and layout; -D points them at a copy that a top run was built from
[vars]
lane_views = "build/igr_lane/abstract"
lane_gds = "build/igr_lane/final/igr_lane.gds"

[files]
synth = "build/synth/impost_igr/impost_igr.v"
def = "build/impost_igr/final/impost_igr.def"
gds = "build/impost_igr/final/impost_igr.gds"

[[mode]]
name = "func"
sdc = ["constraints/impost_igr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/impost_igr.shift.sdc"]

[[macro]]
name = "igr_lane"
lef = "$lane_views/igr_lane.lef"
gds = "$lane_gds"
lib = { slow = "$lane_views/igr_lane_slow.lib", typical = "$lane_views/igr_lane_typical.lib", fast = "$lane_views/igr_lane_fast.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# scan is stitched in layout; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# the partitions release their resets through their own synchronizers, which their sign-off judges
[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane*_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
reason = "reset pins of the partitions, each synchronized inside the partition in its own domains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
reason = "asynchronous resets, released through the top's synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*/cnt_*", "u_lane*/stat_*"]
reason = "the partitions' Gray error counters and lock status into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_counters.*"]
reason = "the port counters in Gray code into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_send.req", "u_core_cfg.u_recv.ack", "u_core_cfg.u_recv.pull"]
reason = "four-phase configuration handshake between hclk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_send.data*"]
reason = "configuration word, held stable while the request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_align0.u_deskew.aligned", "u_align1.u_deskew.aligned", "u_core_cfg.active_enable", "u_core_cfg.active_mode"]
reason = "alignment and active mode status of the datapath into hclk through u_regs.u_sync_status"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "the partitions' scan inputs reach only scan flop SI pins, which scan_en = 0 leaves unused in functional mode"


# AHB-Lite inputs that the register slave does not decode
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hburst", "hprot", "hmastlock", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave takes word transfers alike: byte address, size, burst, protection, lock and sequential type are not decoded, and the registers are 16 bits wide"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the slave never answers with an error, so the response is always OKAY"
