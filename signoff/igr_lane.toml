include = "signoff/igr_lane.limits.toml"
design = "designs/igr_lane.json"

[files]
synth = "build/synth/igr_lane/igr_lane.v"
def = "build/igr_lane/final/igr_lane.def"
gds = "build/igr_lane/final/igr_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/igr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/igr_lane.shift.sdc"]

# port budgets of the partition, derived from the top's in its constraints
[[timing.port]]
name = ["lane_data*", "lane_valid"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["lane_word*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_ns = [0.0, 0.70]

[[timing.port]]
name = ["cnt_*"]
modes = ["func"]
output_ns = [0.0, 0.90]

# scan chains 0 and 1 on the lane tree, 2 and 3 on the core tree, on plain wires of the top
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_in[2]", "scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.70]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# shift mode: the top's 2.0 ns outside and up to 0.2 ns of its own wires
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# scan is stitched in layout; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n", "core_rst_n"]
reason = "asynchronous resets, released through synchronizers in each domain and, for the elastic buffer, in both"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_gray*", "u_elastic.read_gray*"]
reason = "elastic buffer pointers in Gray code"

[[crossing]]
scheme = "qualified"
from = ["u_elastic.entries*"]
reason = "buffer words, read only once the write pointer that covers them has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.beat", "u_elastic.flush_core"]
reason = "lane beat and flush epoch of the elastic buffer, one bit each"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_send.req", "u_cfg_recv.ack", "u_cfg_recv.pull"]
reason = "four-phase configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_send.data*"]
reason = "configuration word, held stable while the request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_am_lock.am_lock*", "u_block_lock.block_lock*"]
reason = "lock status into core_clk"

[[allow]]
what = "unread_input"
names = ["cfg_am_spacing[0]"]
reason = "the marker spacing is even, so its bit 0 is not carried"
