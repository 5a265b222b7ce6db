[tasks]
prove

[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_verilog -sv -formal rdp_tag_pipeline.sv rdp_tag_pipeline_reference.sv tag_error_count_miter.sv
prep -top tag_error_count_miter

[files]
rdp_tag_pipeline.sv
rdp_tag_pipeline_reference.sv
tag_error_count_miter.sv
