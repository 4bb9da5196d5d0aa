# Netlist of a saved stage for the scan shift simulation
# Needs BUILD_DIR, STAGE and NETLIST_OUT
set_thread_count 1
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
write_verilog $::env(NETLIST_OUT)
