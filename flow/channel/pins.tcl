# pins are spread evenly over a stretch of one edge, in the order given
proc place_pin_row {names edge from to} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      south { place_pin -pin_name $name -layer M5 -location [list $along 0] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $along $die_height] -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width $along] -force_to_die_boundary }
    }
    incr index
  }
}

# the bits of a bus, least significant first
proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc check_pins_exist {names} {
  set block [ord::get_db_block]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin plan names $name, which the netlist lacks"
    }
  }
}

set half [expr {$die_width / 2.0}]
set quarter [expr {$die_width / 4.0}]
set end_gap 4.0
set clock_gap 1.0

# phy lanes on the south edge, each half burst beside its own CRC byte, rclk at the middle of its half
foreach lane {0 1} {
  set left [expr {$lane * $half}]
  set first_half [concat [bus_bits phy_l${lane}_data 0 63] [bus_bits phy_l${lane}_dbi 0 7] [bus_bits phy_l${lane}_edc 0 7]]
  set second_half [concat phy_l${lane}_valid [bus_bits phy_l${lane}_data 64 127] [bus_bits phy_l${lane}_dbi 8 15] [bus_bits phy_l${lane}_edc 8 15]]
  check_pins_exist [concat $first_half $second_half rclk$lane]
  set middle [expr {$left + $quarter}]
  place_pin_row $first_half south [expr {$left + $end_gap}] [expr {$middle - $clock_gap}]
  place_pin -pin_name rclk$lane -layer M5 -location [list $middle 0] -force_to_die_boundary
  place_pin_row $second_half south [expr {$middle + $clock_gap}] [expr {$left + $half - $end_gap}]
}

# phy reset and scan chains at the ends of the south edge, where the top's port buffers sit below
set south_west [concat phy_rst_n [bus_bits scan_in 0 7]]
set south_east [bus_bits scan_out 0 7]
check_pins_exist [concat $south_west $south_east]
place_pin_row $south_west south 0.5 [expr {$end_gap - 0.5}]
place_pin_row $south_east south [expr {$die_width - $end_gap + 0.5}] [expr {$die_width - 0.5}]

# burst output on the north edge, lane 0 bytes west and lane 1 bytes east, control and clock in the middle
set centre [list burst_valid {*}[bus_bits burst_status 0 1] burst_hold {*}[bus_bits burst_tag 0 7] \
  sched_tag_valid {*}[bus_bits sched_tag 0 7]]
set test [list cclk_rst_n tclk scan_mode scan_en]
check_pins_exist [concat [bus_bits burst_data 0 255] $centre $test cclk]
set middle_width 10.0
place_pin_row [bus_bits burst_data 0 127] north 1.0 [expr {$half - $middle_width / 2}]
place_pin_row [bus_bits burst_data 128 255] north [expr {$half + $middle_width / 2}] [expr {$die_width - 1.0}]
place_pin_row [lrange $centre 0 11] north [expr {$half - $middle_width / 2}] [expr {$half - $clock_gap}]
place_pin -pin_name cclk -layer M5 -location [list $half $die_height] -force_to_die_boundary
place_pin_row [concat [lrange $centre 12 end] $test] north [expr {$half + $clock_gap}] [expr {$half + $middle_width / 2}]

# ring in on the west edge, out on the east edge, at the height of the ring node
set ring_in [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 0 31]]
set ring_out [concat ring_out_valid [bus_bits ring_out_data 0 31]]
check_pins_exist [concat $ring_in $ring_out]
set ring_low [expr {$die_height * 0.55}]
set ring_high [expr {$die_height * 0.75}]
place_pin_row $ring_in west $ring_low $ring_high
place_pin_row $ring_out east $ring_low $ring_high

# every pin placed
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no place in the pin plan"
  }
}
