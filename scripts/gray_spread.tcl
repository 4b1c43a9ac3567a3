set check_name "gray spread"
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# pointers run over twice the buffer depth
if {![string is integer -strict $::env(GRAY_DEPTH)]} {
  fail "bus, no elastic buffer depth was given"
}
set bits 0
while {(1 << $bits) < 2 * $::env(GRAY_DEPTH)} {
  incr bits
}
set spread_limit $::env(GRAY_SPREAD_LIMIT)
set delay_limit $::env(GRAY_DELAY_LIMIT)

set prefixes [expr {[llength $copies] ? [lmap copy $copies { string cat $copy / }] : [list ""]}]
note "[expr {[llength $prefixes] * 4}] buses of $bits bits, late arrivals in ps from the launch clock edge at its port"

# each bit from its pointer register's clock pin to the D pin of its first synchronizer stage
# arrivals are read off the late path, so the spread includes the launch clock's arrival at each
# pointer register as well as its clock-to-output and wire
set missed {}
foreach prefix $prefixes {
  foreach lane {l0 l1} {
    foreach kind {write read} {
      set bus ${prefix}u_buffer_$lane.${kind}_gray
      set found {}
      foreach {role pattern expression} [list source ${bus}\[* {_gray\[(\d+)\]} \
          stage ${prefix}u_buffer_$lane.u_${kind}_pointer_sync.stage1\[* {stage1\[(\d+)\]}] {
        foreach cell [get_cells -quiet $pattern] {
          if {![regexp $expression [get_full_name $cell] -> bit]} {
            fail "bus, [get_full_name $cell] has no bit index"
          }
          dict lappend found $role,$bit [get_full_name $cell]
        }
      }
      set expected {}
      for {set bit 0} {$bit < $bits} {incr bit} {
        lappend expected source,$bit stage,$bit
      }
      if {[lsort [dict keys $found]] ne [lsort $expected]} {
        fail "bus, $bus has sources and first stages [lsort -dictionary [dict keys $found]] where bits 0 to [expr {$bits - 1}] are expected"
      }

      set arrivals {}
      set delays {}
      for {set bit 0} {$bit < $bits} {incr bit} {
        if {[llength [dict get $found source,$bit]] != 1 || [llength [dict get $found stage,$bit]] != 1} {
          fail "bus, $bus bit $bit has more than one source or first stage register"
        }
        set source [lindex [dict get $found source,$bit] 0]
        set stage [lindex [dict get $found stage,$bit] 0]
        set ends [find_timing_paths -from [get_pins $source/CLK] -to [get_pins $stage/D] -path_delay max -unconstrained]
        if {![llength $ends]} {
          fail "bus, no path from $source to $stage/D"
        }

        # late arrivals at the pins, which keep the launch clock's latency whatever bound the path carries
        set clock_pin [lindex [[get_pins $source/CLK] vertices] 0]
        set launch [expr {[[sta::vertex_worst_arrival_path_rf $clock_pin rise max] arrival] * 1e12}]
        set data_pin [lindex [[get_pins $stage/D] vertices] 0]
        set edges {}
        foreach edge {rise fall} {
          set path [sta::vertex_worst_arrival_path_rf $data_pin $edge max]
          if {$path ne "NULL"} {
            lappend edges [expr {[$path arrival] * 1e12}]
          }
        }
        if {![llength $edges]} {
          fail "bus, $stage/D has no arrival"
        }
        set arrival [tcl::mathfunc::max {*}$edges]
        set delay [expr {$arrival - $launch}]
        lappend arrivals $arrival
        lappend delays $delay
        puts $report [format "  bit %d  clock %6.1f  first stage %6.1f  source to first stage %6.1f  %s" \
          $bit $launch $arrival $delay $source]
      }

      set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      set delay [tcl::mathfunc::max {*}$delays]
      set verdict met
      if {$spread > $spread_limit || $delay > $delay_limit} {
        set verdict MISSED
        lappend missed $bus
      }
      note [format "%-34s %d bits  arrival %6.1f to %6.1f  spread %6.1f of %d  source to first stage %6.1f of %d  %s" \
        $bus $bits [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $spread $spread_limit \
        $delay $delay_limit $verdict]
    }
  }
}

if {[llength $missed]} {
  fail "spread, [llength $missed] buses missed, first [lindex $missed 0]"
}
note "$check_name $label: PASS"
close $report
exit 0
