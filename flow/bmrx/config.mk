# BMRX flow settings

# Design
export DESIGN_NAME = bmrx
export RESULTS_DIR ?= build/bmrx
export NUM_CORES = 8
export FLOW_CPUS ?= 0-7
export SDC_FILE = constraints/bmrx_func.sdc
export SHIFT_SDC_FILE = constraints/bmrx_shift.sdc

# Platform
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
library_groups = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
slow_libraries = $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(1),$(library_groups)))

# Slow corner, LVT first: the first threshold gives the flops and clock buffers.
export SLOW_LIB_FILES = $(call slow_libraries,LVT) $(call slow_libraries,RVT) $(call slow_libraries,SLVT) $(LIB_DIR)/fakeram_256x64.lib
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# Synthesis
# Flops without a scan twin (DFFHQx4, DFFLQx4) and latches stay out, as do the
# platform's small drive strengths and the scan flops, which come in after the floorplan.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx*

# Floorplan
export CORE_UTILIZATION = 62
# North-south over east-west, so that the long side runs east-west at 3:2
export CORE_ASPECT_RATIO = 0.6667

# Outline measured on the first synthesis at KERNEL_SPAN 3: 11,995 um2 of
# cells and 8,427 um2 of macros at 62% and 3:2. The core is narrower than the
# macro row plus 8 um (244.64 um), so the snapshot pairs stack at the east end.
export CORE_WIDTH ?= 222.264
export CORE_HEIGHT ?= 148.230
export CORE_MARGIN = 2.16
export MACRO_NAME = fakeram_256x64
# The layout and its GDS take a copy of the macro's LEF, written by the
# floorplan, whose supply stripes start 48 nm beyond the pins as the GDS draws
# them, on the 24 nm grid of M4.
export MACRO_LEF = $(RESULTS_DIR)/$(MACRO_NAME).lef
export MACRO_PIN_DEPTH = 0.048
export MACRO_STRIPE_START = 0.096
export MACRO_CHANNEL = 6
export MACRO_EDGE_GAP = 8
export MACRO_TRACK_PITCH = 0.048
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export PLACE_SITE = asap7sc7p5t

# Taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# Scan
export SCAN_PLAIN_FLOP = DFFHQN
export SCAN_FLOP = SDFH
export SCAN_CORE_CHAINS = 8

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.70
export PLACE_SEED = 1
# The placer's timing-driven repair buffers only for its own estimate. Kept,
# its buffers added 3.5% to the cell area at 18% overflow, before the cells
# had settled, and the repair after placement buffers again where it must.
export GPL_KEEP_OVERFLOW = 0
export REGION_DENSITY = 0.5
export LANE_REGION_WIDTH = 12
export OUT_REGION_WIDTH = 10

# Spare cells
# Groups stand on a grid of this pitch in um, each at most SPARE_SHIFT um along
# its row from its grid point, to clear the taps. Cells are listed west to
# east as type:cell, and the types in SPARE_TIE_HIGH tie their inputs high.
export SPARE_PITCH = 20
export SPARE_SHIFT = 3
export SPARE_THRESHOLD = _ASAP7_75t_L
export SPARE_CELLS = flop:DFFHQNx1 inverter:INVx1 nand:NAND2x1 nor:NOR2x1 and_or_invert:AOI21x1 tie_high:TIEHIx1 \
	tie_low:TIELOx1 and_or:AO22x1 buffer:BUFx4 nor:NOR2x1 nand:NAND2x1 inverter:INVx1 flop:DFFHQNx1
export SPARE_TIE_HIGH = nand

# Fast corner for hold
# fakeram_256x64 has one typical view, which serves both corners under its own derate.
fast_libraries = $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst SS,FF,$(subst %,$(1),$(library_groups))))
export FAST_LIB_FILES = $(call fast_libraries,LVT) $(call fast_libraries,RVT) $(call fast_libraries,SLVT) $(LIB_DIR)/fakeram_256x64.lib

# Threshold voltages
# At most 28% of the cells may be SLVT. After each repair the SLVT cells with
# this much setup slack go back to LVT, down to the aim.
export SLVT_SHARE_LIMIT = 28
export SLVT_SHARE_AIM = 25
export SLVT_SLACK_MARGIN = 25

# Clock tree
export CLOCK_WIRE_LAYER = M5
export CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_MAX_SKEW = 40
# Configuration input registers hang on buffers of their own, this many to one.
export CLOCK_PORT_GROUP = 12
export CLOCK_PORT_BUFFER = BUFx6f_ASAP7_75t_L
# The SRAM clock gates and leaf buffers are SLVT and stay so through the
# threshold steps, since each macro pin sits a gate deeper than a register.
export CLOCK_SRAM_GATE = ICGx1_ASAP7_75t_SL
export CLOCK_SRAM_BUFFER = BUFx12_ASAP7_75t_SL
export THRESHOLD_KEEP = u_snap*.u_clock_gate.u_icg u_hist*.u_clock_gate.u_icg clock_u_snap* clock_u_hist*
# An SRAM's leaf buffer moves beside its gate when legalizing puts them
# further apart than this, in um.
export CLOCK_SRAM_GATE_APART = 3

# Timing repair after the tree, in ps
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
# The ECO times on the sign-off's own parasitics, so it pads hold only a little.
export ECO_HOLD_MARGIN = 3
# Delay cells that hold repair may use, in LVT and RVT
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Fill
# The fill of each gap takes the threshold voltage of its neighbours.
fill_groups = FILLERxp5_ASAP7_75t_% FILLER_ASAP7_75t_% DECAPx1_ASAP7_75t_% DECAPx2_ASAP7_75t_% DECAPx4_ASAP7_75t_% DECAPx6_ASAP7_75t_% DECAPx10_ASAP7_75t_%
export FILL_CELLS = $(subst %,L,$(fill_groups)) $(subst %,R,$(fill_groups)) $(subst %,SL,$(fill_groups))

# GDS
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Checks of the final layout
# The core was sized at 62% for the synthesized netlist. Scan flops, taps,
# the trees, repair buffers and spares may add up to 6.5 points, so that the
# routed block stays at or below 68.5%.
export UTILIZATION_ALLOWANCE = 6.5
export CLOCK_INSERTION_LIMIT = 380
export CLOCK_SKEW_LIMIT = 60
export LANE_SKEW_LIMIT = 60
