set block_name $::env(CHECK_BLOCK)
set corner $::env(CHECK_CORNER)
set failures {}

proc report_missing {what names} {
  global failures
  if {[llength $names] == 0} return
  set shown [lrange [lsort -dictionary $names] 0 9]
  puts "missing: [llength $names] $what, such as $shown"
  lappend failures "[llength $names] $what"
}

proc difference {first second} {
  set result {}
  foreach name [dict keys $first] {
    if {![dict exists $second $name]} {
      lappend result $name
    }
  }
  return $result
}

# the block's pins as its own netlist declares them
set netlist_pins {}
set stream [open $::env(CHECK_PINS)]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set netlist_pins $name 1
}
close $stream

# abstract
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} {
  error "the abstract has no macro $block_name"
}
set lef_pins {}
set supply_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
    continue
  }
  if {[llength [$mterm getMPins]] == 0} {
    lappend failures "abstract pin [$mterm getName] has no shape"
  }
  dict set lef_pins [$mterm getName] 1
}

# timing view
read_liberty $::env(CHECK_LIB)
set cell [get_lib_cells -quiet */$block_name]
if {[llength $cell] != 1} {
  error "the timing view has no cell $block_name"
}
set liberty_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_pwr_gnd] || [$pin is_bus]} continue
  dict set liberty_pins [get_name $pin] 1
}

# the wrapper links the block as a leaf of both views, every port connected
read_verilog $::env(CHECK_WRAPPER)
link_design ${block_name}_user
set instance [get_cells u_block]
if {[get_property $instance ref_name] ne $block_name || [llength [get_lib_cells -quiet -of_objects $instance]] != 1} {
  error "u_block is not linked to a cell $block_name of the timing view"
}
set unlinked {}
set untimed {}
set unplaced {}
set db_instance [[ord::get_db_block] findInst u_block]
foreach name [dict keys $netlist_pins] {
  set pin [get_pins -quiet "u_block/$name"]
  if {[llength $pin] == 0} {
    lappend unlinked $name
  } elseif {[$pin liberty_port] eq "NULL"} {
    lappend untimed $name
  }
  set iterm [$db_instance findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend unplaced $name
  }
}

puts "view $block_name $corner: [dict size $netlist_pins] netlist pins, [dict size $liberty_pins] Liberty pins,\
  [dict size $lef_pins] abstract pins and $supply_pins supply pins"
report_missing "netlist pins not linked" $unlinked
report_missing "netlist pins without a Liberty pin" $untimed
report_missing "netlist pins not connected in the abstract" $unplaced
report_missing "Liberty pins not in the abstract" [difference $liberty_pins $lef_pins]
report_missing "abstract pins not in the Liberty view" [difference $lef_pins $liberty_pins]
report_missing "Liberty pins not in the netlist" [difference $liberty_pins $netlist_pins]
if {[llength $failures] == 0} {
  puts "missing: none, u_block linked to [get_full_name [get_lib_cells -of_objects $instance]] with every pin connected"
}

# timing arcs by the mode of their related pin
# The shift view times every register on tclk and the functional view on the other clocks. An arc
# from any other pin would be a path through the block.
set functional_clocks {^(cclk|rclk.*|ring_clk)$}
set arcs {func 0 shift 0 other 0}
set roles {}
foreach arc_set [$cell timing_arc_sets] {
  set related [get_name [$arc_set from]]
  if {$related eq "tclk"} {
    set mode shift
  } elseif {[regexp $functional_clocks $related]} {
    set mode func
  } else {
    set mode other
  }
  dict incr arcs $mode
  dict incr roles "$mode [$arc_set role]"
}
foreach mode {func shift other} {
  set detail {}
  foreach role [lsort [dict keys $roles "$mode *"]] {
    lappend detail "[dict get $roles $role] [lrange $role 1 end]"
  }
  puts "arcs $block_name $corner $mode: [dict get $arcs $mode] ([join $detail {, }])"
}
foreach mode {func shift} {
  if {[dict get $arcs $mode] == 0} {
    lappend failures "no $mode-mode arcs"
  }
}

if {[llength $failures]} {
  puts "view $block_name $corner: FAIL ([join $failures {; }])"
  exit 1
}
puts "view $block_name $corner: PASS"
