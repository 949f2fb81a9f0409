read_json coarse.json
memory_map
techmap
opt_clean -purge
write_verilog -noexpr -noattr generic.v
