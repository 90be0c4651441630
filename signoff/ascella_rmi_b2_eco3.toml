include = "signoff/ascella_rmi_b2.limits.toml"
name = "ascella_rmi_b2-eco3"
patience = 3

# Release 2.2: ECO 3 on release 2.0's routed top, with the patched copy of the sources, its
# synthesis and the ECO stage's layout, and the lanes of release 2.0
design = "build/eco3/ascella_rmi_b2.json"

[files]
synth = "build/eco3/ascella_rmi_b2/synth.v"
def = "build/eco3/ascella_rmi_b2/final.def"
gds = "build/eco3/ascella_rmi_b2/final.gds"

# The extra rules run on one core and take over an hour on a die of this size; the main
# deck runs in full.
[decks]
extra_rules = false

# Release 2.0's routed top is the start, as for release 1.4's top
[frozen]
start = "build/ascella_rmi_b2/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "eco3_*",
  # moved to the other clock edge, so onto another leaf of the tree
  "u_tap.instruction*", "u_tap.mbist_run*",
  # removed by the ECO stage's sweep (flow/eco3/frozen_except.py writes this list)
  "_12958_", "_12962_", "_12966_", "_12967_", "_12973_", "_12974_", "_12975_", "_12977_",
  "_12978_", "_12980_", "_12982_", "_12983_", "_12984_", "_12985_", "_12986_", "_12987_",
  "_12988_", "_12989_", "_12990_", "_12991_", "_12992_", "_12993_", "_12994_", "_12995_",
  "_13605_", "_13628_", "_13629_", "_13630_", "_13631_", "_13674_", "_13675_", "_13676_",
]
reason = "ECO 3 mends the register port's request record and held data, the result stream's counts and the TAP's update edge on release 2.0's routed top"

# Bounds on the change, from the ECO's two stages: the mend adds 151 cells (the plan's gates and
# flop, the clock drivers and the repair's buffers) and sweeps 32 gates, and its timing stage adds
# 25 delay cells for flat hold. The stages routed 270 and 50 nets again; sign-off's count of nets
# whose wires changed also holds the neighbours that the router moved. Old cells are neither
# moved nor resized.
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
build = "patch -p1 -s -d build/eco3/src_b2 < tests/faults/eco3_b2_held_request.patch"
fails = "bench"

[[fault]]
name = "port_data"
build = "patch -p1 -s -d build/eco3/src_b2 < tests/faults/eco3_b2_port_data.patch"
fails = "bench"

[[fault]]
name = "halt_count"
build = "patch -p1 -s -d build/eco3/src_b2 < tests/faults/eco3_b2_halt_count.patch"
fails = "bench"

[[fault]]
name = "stream_drain"
build = "patch -p1 -s -d build/eco3/src_b2 < tests/faults/eco3_b2_stream_drain.patch"
fails = "bench"

[[fault]]
name = "tap_edge"
build = "patch -p1 -s -d build/eco3/src_b2 < tests/faults/eco3_b2_tap_edge.patch"
fails = "bench"

# Power and IR drop while the lanes run butterflies and the next interval fills its buffer
[power]
workload = "test=workload"
from_ns = "heavy_from_ns"
to_ns = "heavy_to_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/b2/src/tb/models/sram_1p_model.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["build/b2/src/tb/models/sram_2p_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/b2/src/tb/models/sram_1p_256_model.v"]

# The hardened partition, placed four times, with the views of its routed layout
[[macro]]
name = "rmi_lane_b2"
lef = "build/rmi_lane_b2/rmi_lane_b2.lef"
gds = "build/rmi_lane_b2/final.gds"
lib = { slow = "build/rmi_lane_b2/rmi_lane_b2_slow.lib", typical = "build/rmi_lane_b2/rmi_lane_b2_typ.lib", fast = "build/rmi_lane_b2/rmi_lane_b2_fast.lib" }

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/ascella_rmi_b2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ascella_rmi_b2.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ascella_rmi_b2.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ascella_rmi_b2.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/ascella_rmi_b2.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout database, and the chains enter the lanes there"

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

# Each of the 20 macros with a stuck bit, read back through the TAP. Lane 1's u_bank1_1 takes
# an even word address and lane 3's u_bank1_0 the last word with bit 31 held at 0, so that
# the march's address and data compares are not only tried at the default fault.
[[extra_bench]]
top = "ascella_rmi_tb"
files = ["build/eco3/src_b2/tb/rmi_tb_pkg.sv", "build/eco3/src_b2/tb/rmi_tb_bus.sv", "build/eco3/src_b2/tb/rmi_tb_register_port.sv", "build/eco3/src_b2/tb/rmi_tb_result_sink.sv", "build/eco3/src_b2/tb/rmi_tb_sample_source.sv", "build/eco3/src_b2/tb/rmi_tb_tap.sv", "build/eco3/src_b2/tb/ascella_rmi_tb.sv"]
plusargs = [
  "+test=mbist_fault +fault=u_buf0",
  "+test=mbist_fault +fault=u_buf1",
  "+test=mbist_fault +fault=u_max0",
  "+test=mbist_fault +fault=u_max1",
  "+test=mbist_fault +fault=u_lane0.u_bank0_0",
  "+test=mbist_fault +fault=u_lane0.u_bank0_1",
  "+test=mbist_fault +fault=u_lane0.u_bank1_0",
  "+test=mbist_fault +fault=u_lane0.u_bank1_1",
  "+test=mbist_fault +fault=u_lane1.u_bank0_0",
  "+test=mbist_fault +fault=u_lane1.u_bank0_1",
  "+test=mbist_fault +fault=u_lane1.u_bank1_0",
  "+test=mbist_fault +fault=u_lane1.u_bank1_1 +fault_addr=0a4",
]

[[extra_bench]]
top = "ascella_rmi_tb"
files = ["build/eco3/src_b2/tb/rmi_tb_pkg.sv", "build/eco3/src_b2/tb/rmi_tb_bus.sv", "build/eco3/src_b2/tb/rmi_tb_register_port.sv", "build/eco3/src_b2/tb/rmi_tb_result_sink.sv", "build/eco3/src_b2/tb/rmi_tb_sample_source.sv", "build/eco3/src_b2/tb/rmi_tb_tap.sv", "build/eco3/src_b2/tb/ascella_rmi_tb.sv"]
plusargs = [
  "+test=mbist_fault +fault=u_lane2.u_bank0_0",
  "+test=mbist_fault +fault=u_lane2.u_bank0_1",
  "+test=mbist_fault +fault=u_lane2.u_bank1_0",
  "+test=mbist_fault +fault=u_lane2.u_bank1_1",
  "+test=mbist_fault +fault=u_lane3.u_bank0_0",
  "+test=mbist_fault +fault=u_lane3.u_bank0_1",
  "+test=mbist_fault +fault=u_lane3.u_bank1_0 +fault_addr=0ff +fault_bit=31 +fault_value=0",
  "+test=mbist_fault +fault=u_lane3.u_bank1_1",
]
