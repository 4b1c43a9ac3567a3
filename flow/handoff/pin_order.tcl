read_db $::env(PIN_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# interface of a port, by name
set interfaces {
  {^(cclk|rclk[0-9]|rclk_ch[0-7]_l[01]|ring_clk|tclk)$} clock
  {^(cclk_rst_n|ring_rst_n|phy_rst_n|phy_rst_ch[0-7]_n)$} reset
  {^phy_} phy
  {^sched_} scheduler
  {^l2_} l2
  {^ring_(in|out)_} ring
  {^burst_} burst
  {^scan_} scan
}

# outline edges, each named for the side that it faces
# The outline's corners run one way round, and the sign of its area tells on which hand of each edge
# the outside lies. An edge that faces into the bounding box belongs to the notch and is named for the
# notch's side that it forms.
set outline [[$block getDieAreaPolygon] getPoints]
set corners [llength $outline]
set twice_area 0
for {set i 0} {$i < $corners} {incr i} {
  lassign [lindex $outline $i] x0 y0
  lassign [lindex $outline [expr {($i + 1) % $corners}]] x1 y1
  set twice_area [expr {$twice_area + double($x0) * $y1 - double($x1) * $y0}]
}
set die [$block getDieArea]
set edges {}
for {set i 0} {$i < $corners} {incr i} {
  lassign [lindex $outline $i] x0 y0
  lassign [lindex $outline [expr {($i + 1) % $corners}]] x1 y1
  if {$y0 == $y1} {
    set faces [expr {($x1 > $x0) == ($twice_area > 0) ? "south" : "north"}]
  } else {
    set faces [expr {($y1 > $y0) == ($twice_area > 0) ? "east" : "west"}]
  }
  set side $faces
  switch $faces {
    north { if {$y0 != [$die yMax]} { set side "notch south" } }
    south { if {$y0 != [$die yMin]} { set side "notch north" } }
    east { if {$x0 != [$die xMax]} { set side "notch west" } }
    west { if {$x0 != [$die xMin]} { set side "notch east" } }
  }
  lappend edges [list $side [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

# each signal pin on its nearest edge
set rows {}
set counts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set interface ""
  foreach {pattern group} $interfaces {
    if {[regexp $pattern $name]} {
      set interface $group
      break
    }
  }
  if {$interface eq ""} {
    error "port $name belongs to no interface"
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "port $name has [llength $bpins] pins, where one pin of one shape is expected"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach edge $edges {
    lassign $edge side left bottom right top
    set dx [expr {max($left - $x, 0, $x - $right)}]
    set dy [expr {max($bottom - $y, 0, $y - $top)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $side
      set along [expr {$left == $right ? $y : $x}]
      set best $distance
    }
  }
  lappend rows [list $name $interface $nearest [[$box getTechLayer] getName] $along $x $y]
}

# numbered along each edge, from its west or south end
set sides {south east {notch south} {notch west} {notch north} {notch east} north west}
set table [open $::env(PIN_TABLE) w]
puts $table "pin,interface,side,layer,order,x_um,y_um"
foreach side $sides {
  set order 0
  foreach row [lsort -real -index 4 [lsearch -all -inline -exact -index 2 $rows $side]] {
    lassign $row name interface - layer - x y
    incr order
    puts $table [format "%s,%s,%s,%s,%d,%.3f,%.3f" $name $interface $side $layer $order \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
    dict incr counts "$side $interface"
  }
}
close $table

foreach key [lsort [dict keys $counts]] {
  puts "pins: [lrange $key 0 end-1] [lindex $key end] [dict get $counts $key]"
}
puts "pins: [llength $rows] signal pins written to $::env(PIN_TABLE)"
