include = ["signoff/xpc_lane.limits.toml"]
design = "designs/xpc_lane.json"

[files]
synth = "build/xpc_lane/results/asap7/xpc_lane/base/1_2_yosys.v"
odb = "build/xpc_lane/results/asap7/xpc_lane/eco/6_final.odb"
gds = "build/xpc_lane/results/asap7/xpc_lane/eco/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/xpc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpc_lane_shift.sdc"]

[timing]
max_delay_ns = 1.0

# Budgets that hold in all eight places of the lane, R0 and MY: the spine's row registers
# drive the inputs, and the dac codes pass one top-level buffer before the top's 450 ps.
# Lane-to-lane ring and scan hops add an output and an input budget, which together exceed
# the 10 ns period by the wire between the lanes.
[[timing.port]]
name = ["sym_*", "err_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["dac_code*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

# The functional SDC times the lane-to-lane shift hops at the core clock. A hop shares the
# cycle as 300 ps in the sending lane, 350 ps of repeated wire and 350 ps in the receiving lane.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_in[4]"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_out[4]"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, and scan_out is tied low in the RTL until then"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.req", "u_bridge.ack"]
reason = "request and acknowledge levels of the four-phase ring access, each into a two-register synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.rst", "u_ring_rst_sync.rst"]
reason = "each domain's synchronized reset level, passed to the other domain through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_node.body", "u_node.req_we", "u_bridge.ack_rdata"]
reason = "request payload held while req is high and read data held while ack is high, each taken only after its level is synchronized"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset ports, each into its own domain's reset synchronizer"

# The lane's power on the workload stays at release 1.1's with the shorter clock.
[[goal]]
figure = "power_mw"
max = 129.8
