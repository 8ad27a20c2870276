include = "signoff/impost_igr.limits.toml"
design = "designs/impost_igr.json"
patience = 3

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
lef = "build/igr_lane/abstract/igr_lane.lef"
gds = "build/igr_lane/final/igr_lane.gds"
lib = { slow = "build/igr_lane/abstract/igr_lane_slow.lib", typical = "build/igr_lane/abstract/igr_lane_typical.lib", fast = "build/igr_lane/abstract/igr_lane_fast.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# scan ports in shift mode; functional mode holds no other value
[[timing.port]]
name = ["scan_clk"]
modes = ["func"]
input_ns = [0.0, 0.45]

# scan is stitched in layout; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "lane*_rst_n"]
reason = "asynchronous resets, released through a synchronizer in each domain"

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
