# Witherod-BMRX release 2.2 sign-off, the parameter TRACK_HOLD as a metal-only change on release 2.1

include = "signoff/bmrx.limits.toml"
design = "build/track_hold/design.json"

# Functional mode at 1.3824 GHz
[[mode]]
name = "func"
sdc = ["constraints/bmrx_func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/bmrx_shift.sdc"]

# The synthesized patched RTL and the ECO layout
[files]
synth = "build/track_hold/synthesis/synth.v"
def = "build/track_hold/track_hold.def"
gds = "build/track_hold/track_hold.gds"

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

# Power goals of release 2.0, derived in the power recovery record
[[goal]]
figure = "power_mw"
max = 85.0

[[goal]]
figure = "macro_power_mw"
max = 38.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 47.0

# Area goals of release 2.1, spare cells included
[[goal]]
figure = "placed_cells"
max = 100000

[[goal]]
figure = "cell_area_um2"
max = 14000

# Release 2.1's routed ECO database as the start
# Only the metal from M1 to M4 and its vias may change. The two spare flops
# that hold TRACK_HOLD take their clock from a leaf of the core clock tree.
[frozen]
start = "build/bmrx/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_9_1_flop0", "spare_5_2_flop0"]
reason = "the spare flops of the set register and the burst copy of TRACK_HOLD join the core clock tree as two new sinks of one leaf"

# Goals of a metal-only change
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
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# Planted faults of the patched RTL, each on the patched copy that make writes
# A write of number 5 that also overwrites MIN_LEVEL_COUNT, through release 2.1's default branch
[[fault]]
patch = "eco/track_hold/faults/param5_level_count.patch"
fails = "bench"

# A hold taken in the preamble too
[[fault]]
patch = "eco/track_hold/faults/hold_preamble.patch"
fails = "bench"

# A hold that starts one word after word P
[[fault]]
patch = "eco/track_hold/faults/hold_late.patch"
fails = "bench"

# A core reset that leaves TRACK_HOLD as it was
[[fault]]
patch = "eco/track_hold/faults/core_reset_hold.patch"
fails = "bench"

# A lane reset that clears TRACK_HOLD
[[fault]]
patch = "eco/track_hold/faults/lane_reset_hold.patch"
fails = "bench"
