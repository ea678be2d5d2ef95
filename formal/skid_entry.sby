[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang -DCLOCK_GATE_WIRE -G KERNEL_SPAN=3 clock_gate_cell.sv clock_gate.sv burst_ctrl.sv skid_entry_check.sv --top burst_ctrl
prep -top burst_ctrl

[files]
clock_gate_cell.sv
../rtl/clock_gate.sv
../rtl/burst_ctrl.sv
skid_entry_check.sv
