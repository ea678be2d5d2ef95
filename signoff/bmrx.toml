# Witherod-BMRX sign-off, as implemented

include = "signoff/bmrx.limits.toml"
design = "design.json"

# Functional mode at 1.3824 GHz
[[mode]]
name = "func"
sdc = ["constraints/bmrx_func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/bmrx_shift.sdc"]

# The layout to judge, final or eco (-D layout=eco), and its build folder
[vars]
layout = "final"
results = "build/bmrx"

[files]
synth = "$results/synth.v"
def = "$results/$layout.def"
gds = "$results/$layout.gds"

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

# Macro clock gates held closed in store writes
[[fault]]
patch = "tests/faults/gate_closed_store.patch"
fails = "bench"

# Macro clock gates held closed in prefetch reads
[[fault]]
patch = "tests/faults/gate_closed_prefetch.patch"
fails = "bench"

# tests/faults/core_reset_lane.patch, a lane's write side that the core reset
# does not clear, is not listed. LANE_STILL discards the words that such a lane
# writes alone, so it changes nothing at the ports under the interface's rules
# (tests/README.rst, What LANE_STILL takes from older cases).

# A store record kept in the staging record, which a clear of the next entry's ONU after a swap zeroes
[[fault]]
patch = "tests/faults/store_in_staging.patch"
fails = "bench"

# Lanes that ignore valid one cycle less after a reset
[[fault]]
patch = "tests/faults/ignore_short.patch"
fails = "bench"

# Lanes that ignore valid one cycle more after a reset
[[fault]]
patch = "tests/faults/ignore_long.patch"
fails = "bench"

# A boundary sort of the level engine without its first exchange
[[fault]]
patch = "tests/faults/sort_exchange.patch"
fails = "bench"

# A write of number 5 that also overwrites MIN_LEVEL_COUNT, through the default branch
[[fault]]
patch = "tests/faults/param5_level_count.patch"
fails = "bench"

# A hold taken in the preamble too
[[fault]]
patch = "tests/faults/hold_preamble.patch"
fails = "bench"

# A hold that starts one word after word P
[[fault]]
patch = "tests/faults/hold_late.patch"
fails = "bench"

# A core reset that leaves TRACK_HOLD as it was
[[fault]]
patch = "tests/faults/core_reset_hold.patch"
fails = "bench"

# A lane reset that clears TRACK_HOLD
[[fault]]
patch = "tests/faults/lane_reset_hold.patch"
fails = "bench"

# A next-entry check against the word after the start word, as release 2.2 had
[[fault]]
patch = "tests/faults/map_reference.patch"
fails = "bench"

# Start and end compares as plain unsigned numbers
[[fault]]
patch = "tests/faults/map_unsigned.patch"
fails = "bench"

# No late drop of a passed next entry
[[fault]]
patch = "tests/faults/late_drop_missing.patch"
fails = "bench"

# A passed next entry dropped only at a word, as release 2.3 did
[[fault]]
patch = "tests/faults/passed_drop_word.patch"
fails = "bench"

# No STAGE_LEAD in the next-entry check
[[fault]]
patch = "tests/faults/stage_lead_missing.patch"
fails = "bench"

# tests/faults/swap_gate_late.patch, the loop's clock gate of release 2.3, is
# not listed. It shows at the ports only for an entry staged in the cycle
# before its start with no burst in the loop, which no input within the MAC
# rules makes, so the bench passes it and the store window proof fails it
# (tests/README.rst, The case of the entries behind a chain of drops).

# No discard of a still lane's head while unaligned
[[fault]]
patch = "tests/faults/lane_still_missing.patch"
fails = "bench"
