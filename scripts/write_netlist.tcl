# Netlist of a placed stage

read_db $::env(BUILD)/$::env(STAGE).odb
write_verilog $::env(BUILD)/$::env(STAGE).v
