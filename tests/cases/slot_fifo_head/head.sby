[tasks]
prove

[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc yices

[script]
read_slang icg_formal.sv rdp_clock_gate.sv rdp_slot_fifo.sv --top rdp_slot_fifo
read_verilog -sv -formal head_property.sv
prep -top head_property

[files]
icg_formal.sv
rdp_clock_gate.sv
rdp_slot_fifo.sv
head_property.sv
