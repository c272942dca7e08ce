include = "signoff/lme.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/lme/synth.v"
def = "build/lme/final.def"
gds = "build/lme/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the build's copy of this LEF starts the supply bars 0.096 um in from the
# signal pins, as the 64x64 abstract already does; see the specification
[[macro]]
name = "fakeregfile_128x64"
lef = "build/platform/asap7/lef/fakeregfile_128x64.lef"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# scan ports in functional mode, where they carry nothing
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.430]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each cleared into the two-stage synchronizers of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan shift holds both resets inactive; the synchronizer flops are outside the chains"

# request and acknowledge bits of the two handshakes, and the core reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request", "u_access_crossing.request", "u_config_crossing.acknowledge", "u_access_crossing.acknowledge", "u_core_reset_sync.port_hold"]
reason = "single level signals into two-stage synchronizers of the receiving domain"

# payloads held stable while the request or acknowledge is up
[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.request_data", "u_access_crossing.request_data", "u_access_crossing.g_response.response_data"]
reason = "payload registers that do not change from the request's rise until the acknowledge has fallen; captured under the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# feed points where a parent grid's straps would cross the block's M9 straps,
# each rail every 43.2 um across and 61 um up
[power]
sources.VDD = [["M9", 8.28, 31.0], ["M9", 8.28, 92.0], ["M9", 51.48, 31.0], ["M9", 51.48, 92.0], ["M9", 94.68, 31.0], ["M9", 94.68, 92.0], ["M9", 137.88, 31.0], ["M9", 137.88, 92.0], ["M9", 181.08, 31.0], ["M9", 181.08, 92.0], ["M9", 224.28, 31.0], ["M9", 224.28, 92.0]]
sources.VSS = [["M9", 26.68, 31.0], ["M9", 26.68, 92.0], ["M9", 69.88, 31.0], ["M9", 69.88, 92.0], ["M9", 113.08, 31.0], ["M9", 113.08, 92.0], ["M9", 156.28, 31.0], ["M9", 156.28, 92.0], ["M9", 199.48, 31.0], ["M9", 199.48, 92.0], ["M9", 242.68, 31.0], ["M9", 242.68, 92.0]]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the scan chain that holds the pclk registers passes into the clk registers"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte offset within a word is ignored"
