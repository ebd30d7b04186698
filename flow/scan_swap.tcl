# SCAN SWAP
# Every plain flop becomes the scan flop of the same drive and flavour. The
# database swaps masters only between cells with the same pins, so each flop
# is made anew under its own name with its nets. SE goes to scan_en and SI
# waits for the stitching after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $name -> drive vt]} {
    if {[regexp {^(DFF|SDF)} $name]} {
      lappend unswapped [$inst getName]
    }
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [format $scan_master_format $drive $vt]] $inst_name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $unswapped] flops without a scan twin"
if {[llength $unswapped] > 0} {
  error "scan: no scan twin for [lrange $unswapped 0 9]"
}
