# Modes
[[mode]]
name = "func"
sdc = ["constraints/fxo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxo_shift.sdc"]

# Scan ports carry nothing in functional use and keep the shift budget there.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Register files, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch where a chain passes from the fabric to the core domain"

# Inputs that the interface specification ignores
[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every access is a 32-bit word access, so the size and byte address are ignored, and only HTRANS[1] tells an active transfer"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never answers with an error"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "the reset pins are asynchronous and pass a two-stage synchronizer for both edges"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "the resets are held inactive by the tester during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_sender.request", "u_control.u_config_receiver.acknowledge", "u_control.u_reset_stretch.reset_flag", "u_control.u_status_sender.request", "u_control.u_status_receiver.acknowledge"]
reason = "four-phase handshake requests and acknowledges, and the stretched core-reset flag, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_sender.snapshot", "u_control.u_status_sender.snapshot"]
reason = "held snapshots, stable while the request is up, captured under the synchronized request"
