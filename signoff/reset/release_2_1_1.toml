include = "signoff/brazos_swm_1g2.limits.toml"
name = "brazos_swm_1g2-2.1.1"
design = "build/reset/src_2_0/design.json"
patience = 4

# Release 2.1.1: release 2.1 with the core-reset change made by ECO (eco/reset/) on its routed layout
[vars]
results = "build/flow/results/asap7/brazos_swm/reset_2_1_1"
start = "build/flow/results/asap7/brazos_swm/grade_mux"

[files]
synth = "build/flow/results/asap7/brazos_swm/reset_2_0_1/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
[[mode]]
name = "func"
sdc = ["grade/constraints/brazos_swm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/constraints/brazos_swm_shift.sdc"]

# APB inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "address bits 1:0 are ignored and a transfer starts at the first edge that finds apb_psel high, so penable is never read"

# Scan ports in functional mode, where the specification gives them no budget. They carry nothing
# while scan_en and scan_mode are low, so they are timed like nearby pins of the tile.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Power from the sustained workload, over the window where every port carries traffic
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# SRAM macros
# The Liberty views are run-time copies without the placeholder power (flow/macro_views.py),
# so that power and IR count the macros at the specification's figures only.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
lib = { slow = "build/macro_views/fakeregfile_64x64.lib", typical = "build/macro_views/fakeregfile_64x64.lib", fast = "build/macro_views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
lib = { slow = "build/macro_views/fakeram7_64x256.lib", typical = "build/macro_views/fakeram7_64x256.lib", fast = "build/macro_views/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]
lib = { slow = "build/macro_views/fakeram7_64x21.lib", typical = "build/macro_views/fakeram7_64x21.lib", fast = "build/macro_views/fakeram7_64x21.lib" }

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their own synchronizers. After its reset the core serves no request until it has seen the APB side's view of the core reset asserted and then the request low, so a request raised in the first pclk cycles after a short pulse never acts after it (bench runs core_reset and reset_in_command, with its reset_window cases). A second short pulse that falls in the pclk cycle before that view ends can still let a request through, which release 2.1.2 mends (doc/interface.rst, Core reset alone)"

# In shift mode scan_mode takes both resets around the synchronizers and one clock runs everything.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the reset ports are plain inputs timed against clk_core"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_pclk_sync.plain_stages"]
reason = "the APB side's view of the core reset, carried into clk_core through the two-flop synchronizer u_apb.u_reset_view_sync, after which the core may arm"

[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_write", "u_apb.reg_index", "u_apb.reg_wdata"]
reason = "held in pclk while the request is high and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_error", "u_apb.response_data"]
reason = "held in clk_core while the acknowledge is high and read by the APB side only after the synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the flow stitches the chains, so the netlist is compared in functional mode"

# The ECO against release 2.1's final layout
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Sized from the change before the run: 7 cells of logic and 3 flops, and up to 6 cells of timing
# repair; about 30 nets whose pins change, and the neighbours that the router moves
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "nets_rerouted"
max = 80

# Hand-off views of release 2.1.1, copied from build/reset/handoff_2_1_1 by make reset-handoff-commit-2_1_1
[[rebuilt]]
committed = "handoff/release_2_1_1/brazos_swm.lef"
built = "build/reset/handoff_2_1_1/brazos_swm.lef"

[[rebuilt]]
committed = "handoff/release_2_1_1/brazos_swm_SS.lib"
built = "build/reset/handoff_2_1_1/brazos_swm_SS.lib"

[[rebuilt]]
committed = "handoff/release_2_1_1/brazos_swm_FF.lib"
built = "build/reset/handoff_2_1_1/brazos_swm_FF.lib"

[[rebuilt]]
committed = "handoff/release_2_1_1/brazos_swm_func.sdc"
built = "build/reset/handoff_2_1_1/brazos_swm_func.sdc"

[[rebuilt]]
committed = "handoff/release_2_1_1/brazos_swm_shift.sdc"
built = "build/reset/handoff_2_1_1/brazos_swm_shift.sdc"

[[rebuilt]]
committed = "handoff/release_2_1_1/brazos_swm_scan.def"
built = "build/reset/handoff_2_1_1/brazos_swm_scan.def"

[[rebuilt]]
committed = "handoff/release_2_1_1/brazos_swm_pins.csv"
built = "build/reset/handoff_2_1_1/brazos_swm_pins.csv"
