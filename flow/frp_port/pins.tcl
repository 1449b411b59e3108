# Pins

set block [ord::get_db_block]
set units [$block getDefUnits]

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc bus_width {name} {
  global block
  set width 0
  while {[$block findBTerm "$name\[$width\]"] ne "NULL"} {
    incr width
  }
  if {$width == 0} {
    error "pins: no port $name"
  }
  return $width
}

# Order the spine side from south to north: scan, reset, the four lanes,
# grant end, time base and requests, each bus from bit 0 up
set lanes [bus_width spine_valid]
set data_width [expr {[bus_width spine_data] / $lanes}]
set address_width [expr {[bus_width spine_addr] / $lanes}]
set venue_width [expr {[bus_width spine_venue] / $lanes}]
set spine_pins [list {*}[bus_bits scan_in 0 [expr {[bus_width scan_in] - 1}]] \
  {*}[bus_bits scan_out 0 [expr {[bus_width scan_out] - 1}]] scan_en test_mode rst_n]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend spine_pins "spine_valid\[$lane\]" "spine_start\[$lane\]" "spine_end\[$lane\]"
  lappend spine_pins {*}[bus_bits spine_venue [expr {$lane * $venue_width}] [expr {($lane + 1) * $venue_width - 1}]]
  lappend spine_pins {*}[bus_bits spine_addr [expr {$lane * $address_width}] [expr {($lane + 1) * $address_width - 1}]]
  lappend spine_pins {*}[bus_bits spine_data [expr {$lane * $data_width}] [expr {($lane + 1) * $data_width - 1}]]
}
lappend spine_pins spine_grant_valid {*}[bus_bits spine_grant_venue 0 [expr {[bus_width spine_grant_venue] - 1}]]
lappend spine_pins {*}[bus_bits spine_grant_lines 0 [expr {[bus_width spine_grant_lines] - 1}]]
lappend spine_pins time_running {*}[bus_bits time_now 0 [expr {[bus_width time_now] - 1}]]
lappend spine_pins request_ready request_valid {*}[bus_bits request_venue 0 [expr {[bus_width request_venue] - 1}]]
lappend spine_pins {*}[bus_bits request_lines 0 [expr {[bus_width request_lines] - 1}]]

# Check that the list holds every spine-side port once
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
  if {[string match ring_* $name] || [string match mac_* $name]} continue
  if {[lsearch -exact $spine_pins $name] < 0} {
    error "pins: spine-side port $name has no place in the order"
  }
}
if {[llength [lsort -unique $spine_pins]] != [llength $spine_pins]} {
  error "pins: the spine-side order names a port twice"
}

# Spread the spine side evenly over the east edge, on M4 tracks. The top
# routes the spine buses down its own spine, so packed pins would crowd it.
set tech [[ord::get_db] getTech]
lassign [[$block findTrackGrid [$tech findLayer $spine_layer]] getGridPatternY 0] track_origin track_count track_step
set edge_margin 1.0
set first_track [expr {int(ceil(($edge_margin * $units - $track_origin) / double($track_step)))}]
set last_track [expr {int(floor((($die_height - $edge_margin) * $units - $track_origin) / double($track_step)))}]
set slots [expr {[llength $spine_pins] + 1}]
set slot_pitch [expr {double($last_track - $first_track) / ($slots - 1)}]
if {$slot_pitch < 3} {
  error "pins: [llength $spine_pins] spine-side pins need more than [expr {$last_track - $first_track}] tracks"
}

# Give the slot nearest mid-height to clk, on the track at mid-height
set middle_track [expr {int(round(($die_height / 2 * $units - $track_origin) / double($track_step)))}]
set clock_slot [expr {int(round(($middle_track - $first_track) / $slot_pitch))}]
set slot 0
foreach name [linsert $spine_pins $clock_slot clk] {
  if {$name eq "clk"} {
    set track $middle_track
  } else {
    set track [expr {$first_track + int(round($slot * $slot_pitch))}]
  }
  set y [expr {($track_origin + $track * $track_step) / double($units)}]
  place_pin -pin_name $name -layer $spine_layer -location [list $die_width $y] -force_to_die_boundary
  incr slot
}
puts "pins: [llength $spine_pins] spine-side pins every [format %.3f [expr {$slot_pitch * $track_step / double($units)}]] um, clk at [format %.3f [expr {($track_origin + $middle_track * $track_step) / double($units)}]] um"

# Config ring in at the north edge and out at the south edge, over the logic strip
set_io_pin_constraint -pin_names ring_in_* -region top:$strip_west-$die_width
set_io_pin_constraint -pin_names ring_out_* -region bottom:$strip_west-$die_width

# MAC port on the outer edge, across the street
set street_south [expr {$macro_height + $macro_halo}]
set street_north [expr {$north_y - $macro_halo}]
set_io_pin_constraint -pin_names {mac_*} -region left:$street_south-$street_north

place_pins -hor_layers $spine_layer -ver_layers $edge_layer -min_distance 1 -min_distance_in_tracks
