# SSB sync tracker sign-off, block settings of the low-power drop-in
# The SRAM models come from the patched copy, whose models count the edges of the gated SRAM clocks.

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["$source/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["$source/tb/models/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is synchronized, assertion and release, by two flip-flops of every clock it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so scan controls the resets directly"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_port.request", "u_port.acknowledge"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_port.request_write", "u_port.request_address", "u_port.request_data", "u_port.response_data"]
reason = "held stable by the handshake from before the request rises until after the acknowledge falls"
