source [file dirname [info script]]/corners.tcl
set corner $::env(CORNER)
set out $::env(OUT)

# one corner a session, on the sign-off's RC of that corner
read_corner $corner
read_db $::env(STAGE).odb
read_spef $::env(SPEF)

# flow constraints after the tree, as the timer holds them
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $out.raw
set file [open $out.raw]
set lines [split [string trimright [read $file]] "\n"]
close $file
file delete $out.raw

# register nearest the mean arrival
# The budgets count from the clock's arrival at the rising-edge register that lies nearest the mean
# of all such registers, each taken midway between its early and late arrival. Macros and cells
# that drive a clock (gates) are no sinks of the tree.
set clock [lindex [all_clocks] 0]
set clock_name [get_property $clock name]
set sinks {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro]} continue
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} { set drives_clock 1 }
  }
  if {$drives_clock} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  lappend sinks [list [get_full_name $pin] $early $late [expr {($early + $late) / 2}]]
}
set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 3 }]] / [llength $sinks]}]
set ranked [lmap sink [lsort -index 0 $sinks] { list [expr {abs([lindex $sink 3] - $mean)}] {*}$sink }]
lassign [lindex [lsort -real -index 0 $ranked] 0] gap reference early late

# port delays as plain numbers
# An input's late delay adds the reference's late arrival and its early delay the early one. An
# output's late delay takes off the early arrival and its early delay the late one.
set plain {}
set counted 0
foreach line $lines {
  if {![regexp {^(set_(input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line \
      -> command direction delay options pin ports]} {
    lappend plain $line
    continue
  }
  if {$pin ne $reference} { error "$command names $pin, where the nearest register is $reference" }
  if {![regexp {(?:^| )-(max|min)(?: |$)} $options -> side]} { error "$command without -max or -min: $line" }
  switch $direction,$side {
    input,max { set offset $late }
    input,min { set offset $early }
    output,max { set offset [expr {-$early}] }
    output,min { set offset [expr {-$late}] }
  }
  lappend plain [format "%s %.6f %s %s" $command [expr {$delay + $offset}] $options $ports]
  incr counted
}
if {!$counted} { error "no port delay of $::env(SDC) counts from a register" }

set wires [dict get {slow {maximum RC} typ {nominal RC} fast {minimum RC}} $corner]
set note [format "# port delays count from %s at %s, the register nearest the mean arrival (%.4f of %d),\
%.4f early and %.4f late (%s corner, %s)" $clock_name $reference $mean [llength $sinks] $early $late $corner $wires]
set first [lsearch -not -regexp $plain {^#}]
set file [open $out w]
puts $file [join [linsert $plain $first $note] "\n"]
close $file
puts "handoff: $corner $clock_name reference $reference mean [format %.4f $mean] early [format %.4f $early] late [format %.4f $late]"
