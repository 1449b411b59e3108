# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Replace each flop by its scan twin under the same name. The scan flops
# have QN alone, as the flops that synthesis uses, so D, CLK and QN carry over.
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_master_map [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set scan_master [$db findMaster [dict get $scan_master_map [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "scan: swapped [llength $flops] flops"

# Open every clock gate in shift. Gates that synthesis added have their
# test enable tied low, which would stop the chains behind them.
set moved 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} continue
  $enable disconnect
  $enable connect $scan_enable
  incr moved
  if {$net ne "NULL"} {
    dict set ties [$net getName] $net
  }
}
puts "scan: $moved clock gates moved to scan_en"

# Remove tie cells left without loads
dict for {name net} $ties {
  if {[llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
global_connect
