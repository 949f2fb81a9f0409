# The bank contents that tb/banks.py writes, in its order. The top-level testbench
# (tb/Makefile) and the netlist smoke test (tb/netlist/Makefile) both include this list,
# and each checks it against the banks.txt that tb/banks.py writes.
BANKS := default alt wide vxlan geneve geneve_shared carrier carrier_off carrier_off_pw carrier_off_eoip carrier_off_mog
