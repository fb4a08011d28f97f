# Yildun-BTT release 1.1 sign-off configuration
# The functional ECO on the routed release 1.0 block. It includes the same
# limits and feed points. Beside the block's own settings, only these differ
# from release 1.0: the design description names the patched copy of the RTL
# and bench that make builds from eco/release_1_1.patch, files.synth is that
# copy's synthesis, the layout is the ECO's, and [frozen] and the ECO goals
# compare it with the release 1.0 database.
include = ["signoff/yildun_btt.limits.toml", "signoff/yildun_btt.power.toml"]
design = "designs/yildun_btt_eco1.json"
patience = 3

[vars]
flow = "build/eco1/flow"
layout = "$flow/6_final"

[files]
synth = "$flow/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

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
# signoff names a run after its plusargs, with the last folder of a path
workload = "test=workload,cases=cases"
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

# Release 1.0 as the start
# The pins, the outline and the clock tree stay as released, since chip
# integration holds the release 1.0 views. The two registers of the seed test
# are new sinks of the window's unit clock, at a leaf of its tree.
[frozen]
start = "build/flow/6_final.odb"
keep = ["pins", "outline", "clock_tree"]
except = ["u_window.seed_far*", "u_window.seed_loaded*"]
reason = "the ECO adds the two registers of the seed test to a leaf of the unit clock's tree, and changes nothing else of the tree, the pins or the outline"

# ECO size, set from the patch before the run
# The gate list of eco/eco1_logic.v maps to 49 cells, two of them registers.
# The netlist change empties three buffers, which go with their five antenna
# diodes. Routing the change touched 388 nets in its trial on the r15 database:
# the new cells' nets, the register outputs that they read, the nets whose
# loads move, and the nets that the router moved aside. The repair round on the
# extracted routes adds buffers and diodes and reroutes their nets. It is
# allowed one cell for each cell of the gate list, and as many nets again as
# the change touched.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 800
