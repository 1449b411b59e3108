# Synthesis of one level

# Take the words as NAME=VALUE
foreach word $argv {
  set split [string first = $word]
  if {$split < 1} {
    error "synth.tcl: word '$word' is not NAME=VALUE"
  }
  set option([string range $word 0 $split-1]) [string range $word $split+1 end]
}
foreach {name default} {resets "" blackboxes "" keep "" parameters "" macro_libs "" lefs "" dont_use "" clock_gate "" gate_max_bits "" threads 4} {
  if {![info exists option($name)]} {
    set option($name) $default
  }
}
foreach name {top sources sdc libs out} {
  if {![info exists option($name)] || $option($name) eq ""} {
    error "synth.tcl: $name= is required"
  }
}
set out $option(out)
file mkdir $out
puts "synth: $option(top) into $out"

# Read the cell libraries, macros last
set_thread_count $option(threads)
read_liberty {*}$option(libs)
if {$option(macro_libs) ne ""} {
  read_liberty {*}$option(macro_libs)
}
if {$option(lefs) ne ""} {
  read_lef {*}$option(lefs)
}

# Bar cells that layout and scan cannot use
if {$option(dont_use) ne ""} {
  set_dont_use $option(dont_use)
}
if {$option(clock_gate) ne ""} {
  unset_dont_use $option(clock_gate)
}

# Name the sources
set rtl_options [list -top $option(top)]
foreach module $option(blackboxes) {
  lappend rtl_options -blackbox $module
}
foreach parameter [split $option(parameters) ,] {
  if {$parameter ne ""} {
    lappend rtl_options -parameter $parameter
  }
}
read_rtl {*}$rtl_options {*}$option(sources)

# Keep the modules whose cells the floorplan places by name
if {$option(keep) ne ""} {
  set_keep_hierarchy {*}$option(keep)
}
if {$option(resets) ne ""} {
  set_reset_inputs $option(resets)
}

# Keep every register of the source with its own name and value, so that
# the sign-off register checks and the equivalence proof pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate registers that share an enable
if {$option(clock_gate) ne ""} {
  set gating [list -cells $option(clock_gate)]
  if {$option(gate_max_bits) ne ""} {
    lappend gating -max_bits $option(gate_max_bits)
  }
  set_clock_gating {*}$gating
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $option(sdc)

# Build
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/synth.v
if {$option(clock_gate) ne ""} {
  write_hints $out/hints
}
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
puts "synth: wrote $out/synth.v"
