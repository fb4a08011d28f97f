# Yildun-BTT sign-off configuration
include = ["signoff/yildun_btt.limits.toml", "signoff/yildun_btt.power.toml"]
design = "designs/yildun_btt.json"
patience = 3

[vars]
flow = "build/flow"
layout = "$flow/6_final"

[files]
synth = "$flow/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# Release 2.0 is placed and routed anew inside release 1.1's die and pins
[frozen]
start = "build/frozen/yildun_btt_start.def"
keep = ["pins", "pin_order", "outline"]
reason = "the chip holds release 1.1's pins and outline, so release 2.0 must keep every pin's layer, shape and place, the pins' order along each edge, and release 1.1's die and core"

[[mode]]
name = "func"
sdc = ["sdc/yildun_btt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/yildun_btt_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_begin_ns"
to_ns = "workload_end_ns"

# Scan chains are stitched after placement; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the eight scan chains after global placement, so scan_in drives and scan_out shows them only in the layout"

# Clock-domain crossings
# The SDC bounds every crossing between clk and cfg_clk to one core period and
# drops its hold check, and the resets to one core period from their ports.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "the core reset is asserted and released through its two-flop synchronizer; in shift a scan_mode multiplexer selects the port instead"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage1"]
modes = ["func"]
reason = "the configuration reset is asserted and released through its two-flop synchronizer; in shift a scan_mode multiplexer selects the port instead"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
modes = ["func"]
reason = "the core's reset state reaches the configuration domain through a two-flop synchronizer, so that core-side accesses wait for the core to leave reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request", "u_cfg.answer", "u_cfg.flush_request", "u_cfg.flush_done"]
reason = "request and answer of the register handshake and of the flush handshake, four-phase, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.request_we", "u_cfg.request_addr", "u_cfg.table_data", "u_cfg.table_addr"]
reason = "holding registers of a configuration access, loaded before the request is raised and held until the answer returns, so the core uses them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.read_value"]
reason = "value of a core-side read, loaded by the core before it raises the answer and held until the request falls, so the configuration side reads it only after the synchronized answer"

[[crossing]]
scheme = "static"
from = ["u_cfg.coinc", "u_cfg.momentum", "u_cfg.angle", "u_cfg.spread_max", "u_cfg.match_half"]
reason = "window registers, written only while the block is idle between spills and then static while the core uses them"
