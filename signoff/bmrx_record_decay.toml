# Witherod-BMRX release 1.2 sign-off, the record decay ECO on release 1.1

include = ["signoff/bmrx.limits.toml", "signoff/bmrx_record_decay.except.toml"]
design = "build/record_decay/design.json"

# Functional mode at 1.3824 GHz
[[mode]]
name = "func"
sdc = ["constraints/bmrx_func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/bmrx_shift.sdc"]

# The resynthesized patched RTL and the ECO layout
[files]
synth = "build/record_decay/synth.v"
def = "build/record_decay/record_decay.def"
gds = "build/record_decay/record_decay.gds"

# Scan flops and chains are put in by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Gray write pointers into the pointer synchronizers of lane_align
[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.write_pointer_gray", "u_lane1.write_pointer_gray", "u_lane2.write_pointer_gray"]
reason = "Gray write pointer of each lane, one bit changes per lane cycle, taken by a sync_2ff in core_clk"

# FIFO words read under the synchronized pointers
[[crossing]]
scheme = "qualified"
from = ["u_lane0.fifo_entries", "u_lane1.fifo_entries", "u_lane2.fifo_entries"]
reason = "FIFO words are read only once the synchronized write pointer shows them written, and stay still until overwritten"

# Resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lane0_n", "rst_lane1_n", "rst_lane2_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a reset_sync in every domain that it clears"

# Resets in scan shift
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lane0_n", "rst_lane1_n", "rst_lane2_n"]
modes = ["shift"]
reason = "the reset synchronizers are no scan flops, so shift keeps the functional reset paths"

[[macro]]
name = "fakeram_256x64"

[power]
workload = "test=workload"

# Release 1.1 as the start
# The removed cells of the old decay logic stand under except in the
# generated file included above.
[frozen]
start = "build/bmrx/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]

# Goals of the ECO, derived in the ECO record before the first whole run
# No start cell moves.
[[goal]]
figure = "cells_moved"
max = 0

# The cells of the old decay logic that the cone's figures name dead
[[goal]]
figure = "cells_removed"
max = 4457

# The cone's 5,895 cells and up to 1,100 buffers of isolation and repair
[[goal]]
figure = "cells_added"
max = 7000

# Release 1.1 leaves 228 um2 under the 70% utilization ceiling.
[[goal]]
figure = "added_cell_area_um2"
value = "cell_area_um2 - 14341.5"
max = 228

# Nets whose pins change, with a tenth more for neighbours that the router disturbs
[[goal]]
figure = "nets_rerouted"
max = 15500
