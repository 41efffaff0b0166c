# The modes stand in each configuration, since the ECO's constraints are a patched copy.

# PORT BUDGETS IN THE OTHER MODE
# The limits give the functional ports in func and the scan ports in shift. The SDC keeps the
# other mode's ports timed with the same numbers, and these entries hold it to them.
[[timing.port]]
name = ["ev_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["warp_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["trk_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after the first global placement, so only the layout has the chains"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is sampled by the two-stage synchronizer in lupus_reset_sync, which asserts and releases the core reset on clk edges"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset synchronizer is kept off the scan chains, so shift mode sees the same structure as functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.u_node.write_flag*", "u_config_ring.u_node.ring_reset_hold*", "u_config_ring.u_node.load_ack*", "u_config_ring.u_node.status_ack*"]
reason = "the write flag, the ring reset and the two acknowledges are levels that enter the core through lupus_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.load_request*", "u_config_ring.status_request*"]
reason = "the load and status requests are levels that enter the ring domain through lupus_sync and stay up until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.u_node.load_data*"]
reason = "the ring holds the configuration words and the write flag from the synchronized request until it falls, and the core loads the words and keeps the flag only behind the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.status_data*"]
reason = "the core holds the status words between handshakes, and the ring copies them only behind the synchronized request. The handshake runs through a core reset and stops only for the ring reset, which clears the copies"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ev_data[44]", "ev_data[45]", "ev_data[46]", "ev_data[47]", "ev_data[48]", "ev_data[49]", "ev_data[50]", "ev_data[51]", "ev_data[52]", "ev_data[53]", "ev_data[54]", "ev_data[55]", "ev_data[56]", "ev_data[57]", "ev_data[58]", "ev_data[59]", "ev_data[60]", "ev_data[61]", "ev_data[62]", "ev_data[63]"]
reason = "the event format leaves bits 63 to 44 unused, so the ingress register does not keep them"

[[allow]]
what = "unread_input"
names = ["ev_data[20]", "ev_data[36]", "ev_data[37]", "ev_data[38]", "ev_data[39]", "ev_data[40]", "ev_data[41]", "ev_data[42]", "ev_data[43]"]
reason = "the tick is time[15:1] of the event, so the ingress register keeps neither time[0] (ev_data[20]) nor time[23:16] (ev_data[43:36])"
