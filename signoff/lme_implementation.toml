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
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_config_crossing.u_request_sync.stage1", "u_config_crossing.u_request_sync.stage2", "u_access_crossing.u_request_sync.stage1", "u_access_crossing.u_request_sync.stage2"]
modes = ["func"]
reason = "the core reset pin, asserted at any time, clears the reset synchronizer and the request synchronizers of both handshakes, all clocked by clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_state_sync.stage1", "u_core_state_sync.stage2"]
stages = 4
modes = ["func"]
reason = "the core reset pin clears the first two stages of the pclk copy of the core state, so that a short pulse is seen, and two further pclk stages without the clear give the copy that pclk registers read"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2", "u_config_crossing.u_acknowledge_sync.stage1", "u_config_crossing.u_acknowledge_sync.stage2", "u_access_crossing.u_acknowledge_sync.stage1", "u_access_crossing.u_acknowledge_sync.stage2"]
modes = ["func"]
reason = "the APB reset pin, asserted at any time, clears the reset synchronizer and the acknowledge synchronizers of both handshakes, all clocked by pclk"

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
reason = "payload registers, captured under the synchronized request or acknowledge. The request data do not change from the request's rise until the acknowledge has fallen, but for an APB reset, which clears them no earlier than one pclk period after the request rises, when the core has captured them. The response does not change from its capture until the next request's capture, and that request rises only after the access has ended"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# feed points under the bumps that a parent would place over the block:
# 16 um bumps of each rail every 42 um across and 61 um up, each feeding
# the rail's M9 straps under it at three points 6 um apart
[power]
sources.VDD = [["M9", 6.08, 24.66], ["M9", 6.08, 30.66], ["M9", 6.08, 36.66], ["M9", 6.08, 85.66], ["M9", 6.08, 91.66], ["M9", 6.08, 97.66], ["M9", 12.08, 24.66], ["M9", 12.08, 30.66], ["M9", 12.08, 36.66], ["M9", 12.08, 85.66], ["M9", 12.08, 91.66], ["M9", 12.08, 97.66], ["M9", 42.08, 24.66], ["M9", 42.08, 30.66], ["M9", 42.08, 36.66], ["M9", 42.08, 85.66], ["M9", 42.08, 91.66], ["M9", 42.08, 97.66], ["M9", 48.08, 24.66], ["M9", 48.08, 30.66], ["M9", 48.08, 36.66], ["M9", 48.08, 85.66], ["M9", 48.08, 91.66], ["M9", 48.08, 97.66], ["M9", 54.08, 24.66], ["M9", 54.08, 30.66], ["M9", 54.08, 36.66], ["M9", 54.08, 85.66], ["M9", 54.08, 91.66], ["M9", 54.08, 97.66], ["M9", 84.08, 24.66], ["M9", 84.08, 30.66], ["M9", 84.08, 36.66], ["M9", 84.08, 85.66], ["M9", 84.08, 91.66], ["M9", 84.08, 97.66], ["M9", 90.08, 24.66], ["M9", 90.08, 30.66], ["M9", 90.08, 36.66], ["M9", 90.08, 85.66], ["M9", 90.08, 91.66], ["M9", 90.08, 97.66], ["M9", 96.08, 24.66], ["M9", 96.08, 30.66], ["M9", 96.08, 36.66], ["M9", 96.08, 85.66], ["M9", 96.08, 91.66], ["M9", 96.08, 97.66], ["M9", 126.08, 24.66], ["M9", 126.08, 30.66], ["M9", 126.08, 36.66], ["M9", 126.08, 85.66], ["M9", 126.08, 91.66], ["M9", 126.08, 97.66], ["M9", 132.08, 24.66], ["M9", 132.08, 30.66], ["M9", 132.08, 36.66], ["M9", 132.08, 85.66], ["M9", 132.08, 91.66], ["M9", 132.08, 97.66], ["M9", 138.08, 24.66], ["M9", 138.08, 30.66], ["M9", 138.08, 36.66], ["M9", 138.08, 85.66], ["M9", 138.08, 91.66], ["M9", 138.08, 97.66], ["M9", 168.08, 24.66], ["M9", 168.08, 30.66], ["M9", 168.08, 36.66], ["M9", 168.08, 85.66], ["M9", 168.08, 91.66], ["M9", 168.08, 97.66], ["M9", 174.08, 24.66], ["M9", 174.08, 30.66], ["M9", 174.08, 36.66], ["M9", 174.08, 85.66], ["M9", 174.08, 91.66], ["M9", 174.08, 97.66], ["M9", 180.08, 24.66], ["M9", 180.08, 30.66], ["M9", 180.08, 36.66], ["M9", 180.08, 85.66], ["M9", 180.08, 91.66], ["M9", 180.08, 97.66], ["M9", 210.08, 24.66], ["M9", 210.08, 30.66], ["M9", 210.08, 36.66], ["M9", 210.08, 85.66], ["M9", 210.08, 91.66], ["M9", 210.08, 97.66], ["M9", 216.08, 24.66], ["M9", 216.08, 30.66], ["M9", 216.08, 36.66], ["M9", 216.08, 85.66], ["M9", 216.08, 91.66], ["M9", 216.08, 97.66], ["M9", 222.08, 24.66], ["M9", 222.08, 30.66], ["M9", 222.08, 36.66], ["M9", 222.08, 85.66], ["M9", 222.08, 91.66], ["M9", 222.08, 97.66]]
sources.VSS = [["M9", 21.08, 24.66], ["M9", 21.08, 30.66], ["M9", 21.08, 36.66], ["M9", 21.08, 85.66], ["M9", 21.08, 91.66], ["M9", 21.08, 97.66], ["M9", 27.08, 24.66], ["M9", 27.08, 30.66], ["M9", 27.08, 36.66], ["M9", 27.08, 85.66], ["M9", 27.08, 91.66], ["M9", 27.08, 97.66], ["M9", 33.08, 24.66], ["M9", 33.08, 30.66], ["M9", 33.08, 36.66], ["M9", 33.08, 85.66], ["M9", 33.08, 91.66], ["M9", 33.08, 97.66], ["M9", 63.08, 24.66], ["M9", 63.08, 30.66], ["M9", 63.08, 36.66], ["M9", 63.08, 85.66], ["M9", 63.08, 91.66], ["M9", 63.08, 97.66], ["M9", 69.08, 24.66], ["M9", 69.08, 30.66], ["M9", 69.08, 36.66], ["M9", 69.08, 85.66], ["M9", 69.08, 91.66], ["M9", 69.08, 97.66], ["M9", 75.08, 24.66], ["M9", 75.08, 30.66], ["M9", 75.08, 36.66], ["M9", 75.08, 85.66], ["M9", 75.08, 91.66], ["M9", 75.08, 97.66], ["M9", 105.08, 24.66], ["M9", 105.08, 30.66], ["M9", 105.08, 36.66], ["M9", 105.08, 85.66], ["M9", 105.08, 91.66], ["M9", 105.08, 97.66], ["M9", 111.08, 24.66], ["M9", 111.08, 30.66], ["M9", 111.08, 36.66], ["M9", 111.08, 85.66], ["M9", 111.08, 91.66], ["M9", 111.08, 97.66], ["M9", 117.08, 24.66], ["M9", 117.08, 30.66], ["M9", 117.08, 36.66], ["M9", 117.08, 85.66], ["M9", 117.08, 91.66], ["M9", 117.08, 97.66], ["M9", 147.08, 24.66], ["M9", 147.08, 30.66], ["M9", 147.08, 36.66], ["M9", 147.08, 85.66], ["M9", 147.08, 91.66], ["M9", 147.08, 97.66], ["M9", 153.08, 24.66], ["M9", 153.08, 30.66], ["M9", 153.08, 36.66], ["M9", 153.08, 85.66], ["M9", 153.08, 91.66], ["M9", 153.08, 97.66], ["M9", 159.08, 24.66], ["M9", 159.08, 30.66], ["M9", 159.08, 36.66], ["M9", 159.08, 85.66], ["M9", 159.08, 91.66], ["M9", 159.08, 97.66], ["M9", 189.08, 24.66], ["M9", 189.08, 30.66], ["M9", 189.08, 36.66], ["M9", 189.08, 85.66], ["M9", 189.08, 91.66], ["M9", 189.08, 97.66], ["M9", 195.08, 24.66], ["M9", 195.08, 30.66], ["M9", 195.08, 36.66], ["M9", 195.08, 85.66], ["M9", 195.08, 91.66], ["M9", 195.08, 97.66], ["M9", 201.08, 24.66], ["M9", 201.08, 30.66], ["M9", 201.08, 36.66], ["M9", 201.08, 85.66], ["M9", 201.08, 91.66], ["M9", 201.08, 97.66], ["M9", 231.08, 24.66], ["M9", 231.08, 30.66], ["M9", 231.08, 36.66], ["M9", 231.08, 85.66], ["M9", 231.08, 91.66], ["M9", 231.08, 97.66], ["M9", 237.08, 24.66], ["M9", 237.08, 30.66], ["M9", 237.08, 36.66], ["M9", 237.08, 85.66], ["M9", 237.08, 91.66], ["M9", 237.08, 97.66], ["M9", 243.08, 24.66], ["M9", 243.08, 30.66], ["M9", 243.08, 36.66], ["M9", 243.08, 85.66], ["M9", 243.08, 91.66], ["M9", 243.08, 97.66]]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the scan chain that holds the pclk registers passes from the clk registers into them and back"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte offset within a word is ignored"
