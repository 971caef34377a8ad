source [file dirname [info script]]/corners.tcl
set corner $::env(CORNER)
set spef $::env(SPEF)

read_corner $corner
read_db $::env(STAGE).odb

# the SPEF's capacitance unit carries the corner's factor
set capacitance [dict get $corner_capacitance $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef.raw
set file [open $spef.raw]
set text [read $file]
close $file
file delete $spef.raw
if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance PF" text] != 1} {
  error "no capacitance unit of 1 PF in the extracted SPEF"
}
set file [open $spef w]
puts -nonewline $file $text
close $file
puts "extract: $corner, capacitance unit $capacitance PF"
