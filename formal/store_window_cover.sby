[options]
mode cover
depth 48
multiclock on

[engines]
smtbmc yices

[script]
read_slang -G KERNEL_SPAN=3 clock_gate_cell.sv clock_gate.sv burst_ctrl.sv store_window_check.sv --top burst_ctrl
read_verilog -formal store_window_top.v
prep -top store_window_top

[files]
clock_gate_cell.sv
../rtl/clock_gate.sv
../rtl/burst_ctrl.sv
store_window_check.sv
store_window_top.v
