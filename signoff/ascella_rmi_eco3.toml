include = "signoff/ascella_rmi.limits.toml"
name = "ascella_rmi-eco3"
patience = 3

# Release 1.4: ECO 3 on release 1.2's routed top, with the patched copy of the sources, its
# synthesis and the ECO stage's layout, and the lanes of rmi_lane-eco2
design = "build/eco3/ascella_rmi.json"

[files]
synth = "build/eco3/ascella_rmi/synth.v"
def = "build/eco3/ascella_rmi/final.def"
gds = "build/eco3/ascella_rmi/final.gds"

[decks]
extra_rules = false

# Release 1.2's routed top is the start. The ECO adds cells named eco3_* (the new flops, and the
# patched and copied gates with their ties), the buffers of their repair, and removes the gates
# and buffers that its rewiring leaves without loads, listed by name; every other cell keeps its
# place, the clock tree keeps its cells and sinks, and the pins and outline stay.
[frozen]
start = "build/eco2/ascella_rmi/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "eco3_*",
  # moved to the other clock edge, so onto another leaf of the tree
  "u_tap.instruction*", "u_tap.mbist_run*",
  # removed by the ECO stage's sweep (flow/eco3/frozen_except.py writes this list)
  "_13149_", "_13173_", "_13174_", "_13175_", "_13176_", "eco1__12943_", "eco1__12946_", "eco1__12947_",
  "eco1__12955_", "eco1__12958_", "eco1__12965_", "eco1__12966_", "eco1__12967_", "eco1__12968_", "eco1__12969_", "eco1__12970_",
  "eco1__12971_", "eco1__12972_", "eco1__12973_", "eco1__12974_", "eco1__12975_",
]
reason = "ECO 3 mends the register port's request record and held data, the result stream's counts and the TAP's update edge on release 1.2's routed top"

# Bounds on the change, from the ECO's two stages: the mend adds 190 cells (the plan's gates and
# flop, the clock drivers and the repair's buffers) and sweeps 21 gates, and its timing stage adds
# 22 (four buffers after weak drivers and 18 delay cells for flat hold). The stages routed 312
# and 44 nets again; sign-off's count of nets whose wires changed also holds the neighbours that
# the router moved. Old cells are neither moved nor resized.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1200


# Each of ECO 3's mends, taken back out of the patched copy, must make the bench fail
[[fault]]
name = "held_request"
build = "patch -p1 -s -d build/eco3/src < tests/faults/eco3_held_request.patch"
fails = "bench"

[[fault]]
name = "port_data"
build = "patch -p1 -s -d build/eco3/src < tests/faults/eco3_port_data.patch"
fails = "bench"

[[fault]]
name = "halt_count"
build = "patch -p1 -s -d build/eco3/src < tests/faults/eco3_halt_count.patch"
fails = "bench"

[[fault]]
name = "stream_drain"
build = "patch -p1 -s -d build/eco3/src < tests/faults/eco3_stream_drain.patch"
fails = "bench"

[[fault]]
name = "tap_edge"
build = "patch -p1 -s -d build/eco3/src < tests/faults/eco3_tap_edge.patch"
fails = "bench"

# Power and IR drop while the lanes run butterflies and the next interval fills its buffer
[power]
workload = "test=workload"
from_ns = "heavy_from_ns"
to_ns = "heavy_to_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_1p_model.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/sram_2p_model.v"]

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/ascella_rmi.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ascella_rmi.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ascella_rmi.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ascella_rmi.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/ascella_rmi.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout database, and the chains enter the lanes there"

# The hardened partition, placed four times, with the views of release 1.2's routed lane
[[macro]]
name = "rmi_lane"
lef = "build/eco2/rmi_lane/rmi_lane.lef"
gds = "build/eco2/rmi_lane/final.gds"
lib = { slow = "build/eco2/rmi_lane/rmi_lane_slow.lib", typical = "build/eco2/rmi_lane/rmi_lane_typ.lib", fast = "build/eco2/rmi_lane/rmi_lane_fast.lib" }
report = "build/signoff/rmi_lane-eco2/report.json"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each chain's data across a clock or level crossing in shift"

# Crossings
# In scan shift and capture the reset synchronizers are bypassed, and the tester
# drives the resets directly with the clocks stopped while they change.
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "cfg_rst_n"]
reason = "test mode: the tester drives the resets through the synchronizers' bypass while the clocks are stopped"

# Control signals that cross between clk, cfg_clk and tck
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.port_req", "u_regfile.port_ack", "u_tap.mbist_run", "u_top_mbist.done"]
reason = "register-port request and acknowledge, MBIST run bit and done, each through two flops"

# Each reset's release is synchronized in its own domain; the core reset is also sampled
# into cfg_clk as data, so that the register port drops cfg_ack on a cfg_clk edge.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_tap_status_reset_sync.stage1", "u_tap_status_reset_sync.stage2", "u_cfg_port.u_core_run_sync.stage1"]
reason = "the core reset, released through its synchronizers on clk and tck, and sampled into cfg_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1", "u_cfg_reset_sync.stage2"]
reason = "the register port's reset, released through its synchronizer on cfg_clk"

[[crossing]]
scheme = "reset"
from = ["u_cfg_port.port_hold"]
reason = "the register port's hold, synchronized into clk, resets the register file after cfg_ack has dropped"

# Data held stable by a handshake while a synchronized control qualifies it
[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.port_addr", "u_cfg_port.port_we", "u_cfg_port.port_wdata"]
reason = "held by the four-phase handshake: loaded only when a request starts, and kept until the next one, which waits for the acknowledge to fall"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.port_rdata"]
reason = "held by the core from the acknowledge until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_top_mbist.pass", "u_top_mbist.max0_fail", "u_top_mbist.max1_fail", "u_band_north.bist_fail", "u_band_south.bist_fail", "u_lane*.mbist_fail"]
reason = "MBIST results, stable while done is high, captured once done's synchronizer shows it"

# The TAP resets directly, as IEEE 1149.1 expects
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP controller resets directly from trst_n; tms is held at 1 while trst_n rises, so no state changes at the release"

# Each macro position with a stuck bit, read back through the TAP; lane 1's bank 1 at an even
# word address, which catches a mutant of the MBIST address that the odd default leaves
[[extra_bench]]
top = "ascella_rmi_tb"
files = ["build/eco3/src/tb/rmi_tb_pkg.sv", "build/eco3/src/tb/rmi_tb_bus.sv", "build/eco3/src/tb/rmi_tb_register_port.sv", "build/eco3/src/tb/rmi_tb_result_sink.sv", "build/eco3/src/tb/rmi_tb_sample_source.sv", "build/eco3/src/tb/rmi_tb_tap.sv", "build/eco3/src/tb/ascella_rmi_tb.sv"]
plusargs = [
  "+test=mbist_fault +fault=u_buf0",
  "+test=mbist_fault +fault=u_buf1",
  "+test=mbist_fault +fault=u_max0",
  "+test=mbist_fault +fault=u_max1",
  "+test=mbist_fault +fault=u_lane0.u_bank0",
  "+test=mbist_fault +fault=u_lane0.u_bank1",
  "+test=mbist_fault +fault=u_lane1.u_bank0",
  "+test=mbist_fault +fault=u_lane1.u_bank1 +fault_addr=0a4",
  "+test=mbist_fault +fault=u_lane2.u_bank0",
  "+test=mbist_fault +fault=u_lane2.u_bank1",
  "+test=mbist_fault +fault=u_lane3.u_bank0",
  "+test=mbist_fault +fault=u_lane3.u_bank1",
]
