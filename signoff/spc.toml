include = ["signoff/spc.limits.toml", "signoff/spc.feeds.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/spc/1_synth.v"
odb = "build/spc/6_final.odb"
gds = "build/spc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# The reset inputs are timed as ports of their clocks (Interface of the spur canceller block, Resets). rst_core_n
# changes at most 300 ps after an edge of clk_core, and rst_ring_n at most 9 ns after an edge of clk_ring.
[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "rst_ring_n"
modes = ["func"]
input_ns = [0.0, 9.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement, by clock-gate group first and by location second"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk_ring flops to clk_core flops"

# crossings between clk_ring and clk_core, as listed in Spur canceller block, section Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.core_need_reg", "u_cfg.settings_ack_reg", "u_cfg.status_ack_reg", "u_ring.settings_req_reg", "u_ring.status_req_reg"]
reason = "settings move by four-phase request and acknowledge levels, status requests by toggles of status_req answered by a toggle of status_ack, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.settings_data[*]_reg"]
to = ["u_cfg.shadow[*]_reg"]
reason = "settings held while the request is high, taken by the core after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_addr[*]_reg"]
to = ["u_cfg.tracker_status_addr[*]_reg", "u_cfg.status_engine_reg"]
reason = "status address held from the toggle of status_req until the answer, taken (and decoded for ENGINE) after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.status_data[*]_reg"]
to = ["u_ring.answer_value[*]_reg"]
reason = "status data held from the toggle of status_ack until the next request, taken after the synchronized toggle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_core.meta_q_reg", "u_reset_core.sync_q_reg", "unit_rst_n[*]_reg"]
reason = "asserted asynchronously, released through the core domain's reset synchronizer and one stage of distribution registers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_reset_ring.meta_q_reg", "u_reset_ring.sync_q_reg"]
reason = "asserted asynchronously, released through the ring domain's reset synchronizer"
