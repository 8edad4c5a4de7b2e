# Netlist with supply connections for chip LVS

# Keep every instance, fill, taps and decoupling cells included, because the
# layout holds their devices.
read_db $::env(VIEW_DB)
write_verilog -include_pwr_gnd $::env(VIEW_OUTPUT)
puts "handoff_netlist: wrote $::env(VIEW_OUTPUT)"
