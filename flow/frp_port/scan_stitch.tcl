# Scan chain stitch by location

set block [ord::get_db_block]
set band_height 5.4
set band [expr {int($band_height * [$block getDefUnits])}]

# Order the scan flops in east-west bands, alternating direction (lsort is
# stable, so the second sort keeps the order within a band)
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact [dict values $scan_master_map] [[$inst getMaster] getName]] < 0} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 == 0 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# Cut the order into equal chains, the first in the south
set opened 0
set total [llength $flops]
set per_chain [expr {($total + $scan_chains - 1) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Feed the first flop from scan_in
  set previous [$block findNet "scan_in\[$chain\]"]
  if {$previous eq "NULL"} {
    error "scan: no net scan_in\[$chain\]"
  }
  foreach entry $members {
    set inst [lindex $entry 3]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_net[incr opened]"]
      $output connect $previous
    }
  }

  # Drive scan_out from the last flop, through the buffer that held it low
  set port_net [$block findNet "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![[$driver getMaster] isCoreAutoPlaceable] || [llength [$driver getITerms]] < 2} {
    error "scan: scan_out\[$chain\] has no buffer to take over"
  }
  set buffer_input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer_input $iterm
    }
  }
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $chain has [llength $members] flops"
}
