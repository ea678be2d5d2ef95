// RTL file list
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/lane_capture.sv
rtl/lane_align.sv
rtl/slicer.sv
rtl/volterra_slice.sv
rtl/dlms_hub.sv
rtl/preamble_stats.sv
rtl/burst_ctrl.sv
rtl/decision_out.sv
rtl/bmrx.sv
