read_slang -f sources.f
hierarchy -check -top ipd_subsystem

# Synthesis stops before the fine stage, because memory_map would turn a memory
# outside its wrapper into plain flops and hide it from the checks.
synth -top ipd_subsystem -run begin:fine
tee -q -o coarse_stat.txt stat
write_json coarse.json
