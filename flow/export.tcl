read_db $::env(STAGE).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
