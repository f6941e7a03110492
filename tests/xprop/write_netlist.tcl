read_db $::env(XPROP_ODB)
write_verilog $::env(XPROP_VERILOG)
