# Release 1.1: release 1.0's top with the threshold voltage of its clock branches' last delay
# cells trimmed (make top-trim). Everything but the judged database and the frozen comparison
# is as in the release 1.0 configuration of the top.
include = ["signoff/xpc_top.limits.toml", "signoff/xpc_top_bumps.toml"]
name = "xpc_top-trim"
design = "designs/xpc_top.json"

# the top's deck and gate-level runs take several times a block's
patience = 3

[files]
synth = "build/xpc_top/results/asap7/xpc_top/base/1_2_yosys.v"
odb = "build/xpc_top/results/asap7/xpc_top/trim/6_final.odb"
gds = "build/xpc_top/results/asap7/xpc_top/trim/6_final.gds"

# A swap between threshold-voltage flavors keeps each cell's footprint, pins and wiring, so the
# layout keeps everything but the masters of the swapped cells. Left out: base_layers, since a
# flavor is drawn with its own threshold-voltage layer, and netlist, which counts a new master
# as a changed cell; logic allows exactly that change. The clock tree is kept but for the seven
# chain cells that the trim swaps (listed in its log, 5_5_trim.log), of the 14 that it may swap.
[frozen]
start = "build/xpc_top/results/asap7/xpc_top/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
except = [
  "clk_row0_delay_2", "clk_row2_delay_eco", "clk_row2_delay_2", "clk_row3_delay_1", "clk_row3_delay_2",
  "ring_clk_north_delay_eco", "ring_clk_north_delay_0",
]
reason = "the trim swaps the threshold voltage of these chain cells on release 1.0's final database and changes nothing else"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# the last two cells of each of the seven branch chains
[[goal]]
figure = "cells_resized"
max = 14

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "xpc_lane"
lef = "build/xpc_top/lane_views/xpc_lane.lef"
gds = "build/xpc_top/lane_views/xpc_lane.gds"
lib = { slow = "build/xpc_top/lane_views/xpc_lane_slow.lib", fast = "build/xpc_top/lane_views/xpc_lane_fast.lib", typical = "build/xpc_top/lane_views/xpc_lane_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/xpc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpc_top_shift.sdc"]

[timing]
max_delay_ns = 1.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the spine's flops are stitched into the chains by location after global placement, between lane 7's scan outputs and the scan_out port buffers, so only scan_out changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_ring_root.err_enable"]
reason = "ERR_ENABLE is written in the ring domain and read in the core domain through a two-register synchronizer, one per lane"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_lane*.rst_n", "u_lane*.ring_rst_n"]
reason = "each lane takes both reset ports through its own reset synchronizers, which the lane's own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset ports, each into its own domain's reset synchronizers in the spine and in every lane"

# Scan ports in the functional mode: scan_en holds the chains off, so only the last flop of each
# chain reaches scan_out, and the same budgets as the functional ports apply.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[power]
workload = "test=workload"
# Each lane draws its own sign-off power with every SRAM at the specification's 1.2 mW: 129.7 mW
# less the 99.3 mW that the kit's SRAM view adds on top of that figure. Left to its default, the
# analysis gave the lanes no current at all.
macro_mw.xpc_lane = 30.4
