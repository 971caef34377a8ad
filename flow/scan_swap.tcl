set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# off-chain flip-flops
# The reset synchronizer is held in reset in test mode and stays off the chains, so its scan
# enable and scan input are tied low.
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie_low]
set scan_off [odb::dbNet_create $block scan_off]
[$tie findITerm L_LO] connect $scan_off

# swap every flip-flop for its scan twin
set swapped 0
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  if {[string match *u_reset_sync* $name]} {
    [$inst findITerm SCE] connect $scan_off
    [$inst findITerm SCD] connect $scan_off
  } else {
    [$inst findITerm SCE] connect $scan_enable
  }
  incr swapped
}
puts "scan: $swapped flip-flops swapped for [$scan_master getName]"
