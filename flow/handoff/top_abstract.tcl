source flow/top/libraries.tcl
read_db $::env(TOP_DIR)/final.odb

set lef $::env(TOP_DIR)/views/rra_top.lef
file mkdir [file dirname $lef]
write_abstract_lef -bloat_occupied_layers $lef

# outline as rectangles, from horizontal slabs of the die polygon
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [[$block getDieAreaPolygon] getPoints]
set corners [llength $outline]
set heights [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
set rectangles {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  for {set i 0} {$i < $corners} {incr i} {
    lassign [lindex $outline $i] x0 y0
    lassign [lindex $outline [expr {($i + 1) % $corners}]] x1 y1
    if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend rectangles [list $left $low $right $high]
  }
}

# obstructions cut to the outline
# The abstract blocks the whole bounding box on every occupied layer, notch included, which would keep
# the scheduler's block out of the notch. Each such rectangle is replaced by the outline's slabs.
proc microns {value} {
  string trimright [string trimright [format %.3f [expr {$value / double($::dbu)}]] 0] .
}

set die [$block getDieArea]
set bounding_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set stream [open $lef]
set lines [split [read $stream] "\n"]
close $stream
set result {}
set replaced 0
set in_obstructions 0
foreach line $lines {
  set bare [string trim $line]
  if {$bare eq "OBS"} {
    set in_obstructions 1
  } elseif {$bare eq "END"} {
    set in_obstructions 0
  }
  if {$in_obstructions && [llength $rectangles] > 1
      && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent x0 y0 x1 y1]
      && [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] eq $bounding_box} {
    foreach rectangle $rectangles {
      lappend result "${indent}RECT  [join [lmap value $rectangle {microns $value}]] ;"
    }
    incr replaced
  } else {
    lappend result $line
  }
}
if {[llength $rectangles] > 1 && $replaced == 0} {
  error "no obstruction of the abstract covers the bounding box"
}
set stream [open $lef w]
puts -nonewline $stream [join $result "\n"]
close $stream
puts "abstract: [llength $rectangles] outline rectangles, $replaced obstructions cut to them"
