set report_file $::env(FLAT_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
set label "$::env(FLAT_TOP) $::env(FLAT_MODE) $::env(FLAT_CORNER)"
if {![info exists check_name]} {
  set check_name "flat timing"
}
set_thread_count $::env(FLAT_THREADS)

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# a check that cannot finish fails, with the first word of the reason as its tag
proc fail {reason} {
  note "$::check_name $::label: FAIL ($reason)"
  close $::report
  exit 1
}

proc time_ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# the copies of the hardened block, with the top's clock at each of its clock ports
set block [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : ""}]
set block_files {}
if {$block ne ""} {
  set block_files [list $::env(FLAT_BLOCK_SDC) $::env(FLAT_BLOCK_SPEF)]
}

# inputs
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $::env(FLAT_SPEF) $block_files] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# the netlists name hierarchy with /, so a file with another divider would annotate nothing
proc read_parasitics {file args} {
  set stream [open $file]
  set divider ""
  while {[gets $stream line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $stream
  if {$divider ne "/"} {
    fail "unannotated, $file has the hierarchy divider '$divider'"
  }
  if {[catch {read_spef {*}$args $file} message]} {
    fail "unannotated, $file: $message"
  }
}

if {[catch {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(FLAT_TOP)
} message]} {
  fail "link, $message"
}

# a module that no netlist or library defines links as an empty box
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    fail "link, [get_full_name $instance] ([get_property $instance ref_name]) has no netlist or timing view"
  }
}

set copies {}
if {$block ne ""} {
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance ref_name] eq $block} {
      lappend copies [get_full_name $instance]
    }
  }
  if {[llength $copies] != $::env(FLAT_COPIES)} {
    fail "copies, [llength $copies] instances of $block where $::env(FLAT_COPIES) are expected"
  }
}
note "design $::env(FLAT_TOP): [llength [sta::network_leaf_instances]] cells"
if {$block ne ""} {
  note "copies of $block: [join $copies { }]"
}

# parasitics before the constraints, so that the port budgets count from extracted clock arrivals
proc read_all_parasitics {} {
  read_parasitics $::env(FLAT_SPEF)
  foreach copy $::copies {
    read_parasitics $::env(FLAT_BLOCK_SPEF) -path $copy
  }
}
read_all_parasitics

# constraints, with port budgets counted from the propagated clock arrivals
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  fail "sdc, $::env(FLAT_SDC): $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# block exceptions, which its timing view leaves out, applied to each copy
# a recording interpreter reads the block's constraints and keeps only exceptions and clocks
# port constraints are left out because the top's constraints and wires replace them, and any
# other constraint on the block's cells stops the run because it would be lost here
set block_clocks {}
set block_exceptions {}
proc record {command args} {
  switch -- $command {
    create_clock {
      set name ""
      set ports {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word eq "-name"} {
          set name [lindex $args [incr index]]
        } elseif {[lindex $word 0] eq "@object" && [lindex $word 1] eq "ports"} {
          set ports [lindex $word 2]
        }
      }
      if {$name eq ""} {
        set name [lindex $ports 0]
      }
      dict set ::block_clocks $name $ports
    }
    set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
      lappend ::block_exceptions [list $command $args]
    }
    default {
      foreach word $args {
        if {[lindex $word 0] eq "@object" && [lindex $word 1] in {cells pins nets}} {
          fail "sdc, $command on the block's [lindex $word 1] cannot be carried to the copies"
        }
      }
    }
  }
  return ""
}

# files outside the project, such as the sign-off command's port budget procedures, are not followed
proc follow {file} {
  if {[file pathtype $file] eq "relative" || [string match [pwd]/* $file]} {
    $::reader invokehidden source $file
  }
}

proc path {subcommand args} {
  if {$subcommand ni {dirname join tail rootname extension}} {
    fail "sdc, file $subcommand in the block's constraints"
  }
  file $subcommand {*}$args
}

if {$block ne ""} {
  set reader [interp create -safe]
  foreach kind {cells clocks ports pins nets} {
    $reader eval [list proc get_$kind {args} "list @object $kind \[lsearch -all -inline -not -glob \$args -*\]"]
  }
  $reader alias unknown record
  $reader alias source follow
  $reader alias file path
  if {[catch {$reader invokehidden source $::env(FLAT_BLOCK_SDC)} message]} {
    fail "sdc, $::env(FLAT_BLOCK_SDC): $message"
  }
  interp delete $reader

  foreach copy $copies {
    # the top clock that reaches each clock port of this copy
    set clock_map {}
    dict for {name ports} $block_clocks {
      set mapped {}
      foreach port $ports {
        foreach clock [get_property [get_pins $copy/$port] clocks] {
          lappend mapped [get_name $clock]
        }
      }
      dict set clock_map $name [lsort -unique $mapped]
    }

    set applied 0
    set on_ports 0
    set unclocked 0
    foreach exception $block_exceptions {
      lassign $exception command words
      set arguments {}
      set side ""
      set skip ""
      foreach word $words {
        if {[string match -* $word]} {
          if {[regexp {^-(from|to|through|rise_from|fall_from|rise_to|fall_to|rise_through|fall_through)$} $word -> side]} {
            set side [string map {rise_ "" fall_ ""} $side]
          }
          lappend arguments $word
          continue
        }
        if {[lindex $word 0] ne "@object"} {
          lappend arguments $word
          continue
        }
        lassign $word - kind patterns
        switch -- $kind {
          ports {
            set skip on_ports
            break
          }
          clocks {
            set clocks {}
            foreach pattern $patterns {
              if {![dict exists $clock_map $pattern]} {
                fail "sdc, clock $pattern of $::env(FLAT_BLOCK_SDC) is not defined there"
              }
              lappend clocks {*}[dict get $clock_map $pattern]
            }
            if {![llength $clocks]} {
              set skip unclocked
              break
            }

            # a clock that the top or another copy also uses is confined to this copy's registers
            set shared 0
            set registers {}
            foreach clock $clocks {
              if {![info exists registers_of($clock)]} {
                set registers_of($clock) {}
                foreach register [all_registers -clock $clock -cells] {
                  set owner top
                  foreach candidate $copies {
                    if {[string match $candidate/* [get_full_name $register]]} {
                      set owner $candidate
                      break
                    }
                  }
                  dict lappend registers_of($clock) $owner $register
                }
              }
              if {[dict size $registers_of($clock)] > 1 || ![dict exists $registers_of($clock) $copy]} {
                set shared 1
              }
              if {[dict exists $registers_of($clock) $copy]} {
                lappend registers {*}[dict get $registers_of($clock) $copy]
              }
            }
            if {$shared && $side eq "to"} {
              lappend arguments $registers
            } elseif {$shared && [lsearch -regexp $words {^-(rise_|fall_)?to$}] < 0} {
              fail "sdc, $command from shared clock [join $clocks] without -to cannot be confined to $copy"
            } else {
              lappend arguments [get_clocks $clocks]
            }
          }
          default {
            set objects [get_$kind [lmap pattern $patterns { string cat $copy/ $pattern }]]
            if {![llength $objects]} {
              fail "sdc, $kind [join $patterns] of $::env(FLAT_BLOCK_SDC) match nothing in $copy"
            }
            lappend arguments $objects
          }
        }
      }
      if {$skip ne ""} {
        incr $skip
        continue
      }
      $command {*}$arguments
      incr applied
    }
    note "$copy: clocks [join [lmap {name top} $clock_map { string cat $name = [join $top +] }] {, }]; $applied block exceptions applied, $on_ports on its ports left to the top, $unclocked on clocks that do not reach it"
  }
}

# parasitics once more, because the port budgets above fixed each net's reduced model
read_all_parasitics

# every net that drives a load must be annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+ } $annotation] != 2} {
  fail "unannotated, report_parasitic_annotation could not be read"
}
set open_drivers {}
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ partially} $line]} {
    set partial 1
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated, driver $name could not be found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$partial || $loads > 0} {
    lappend open_drivers $name
  }
}
if {[llength $open_drivers]} {
  fail "unannotated, [llength $open_drivers] driven nets without parasitics, first [lrange $open_drivers 0 4]"
}

# the report above misses a net that one file gives only in part (such as a top net that runs
# into a copy), so each wire of the top and of the block must also appear in its own file
proc spef_nets {file} {
  set names {}
  set map {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set name [lindex $line 1]
      if {[dict exists $map $name]} {
        set name [dict get $map $name]
      }
      dict set names [string map {\\ {}} $name] 1
    } elseif {![dict size $names] && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
      dict set map $key $name
    }
  }
  close $stream
  return $names
}

proc check_wires {file instance} {
  set written [spef_nets $file]
  set prefix [expr {$instance eq "" ? "" : "$instance/"}]
  set missing {}
  set count 0
  foreach net [get_nets -quiet ${prefix}*] {
    set name [string range [get_full_name $net] [string length $prefix] end]
    set connections [llength [get_pins -quiet -of_objects $net]]
    if {$instance eq ""} {
      incr connections [llength [get_ports -quiet -of_objects $net]]
    } else {
      incr connections [llength [get_pins -quiet $prefix$name]]
    }
    if {$connections < 2} {
      continue
    }
    incr count
    if {![dict exists $written [string map {\\ {}} $name]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail "unannotated, [llength $missing] of $count wires are missing from $file, first [lrange $missing 0 4]"
  }
  return $count
}

set wire_count [check_wires $::env(FLAT_SPEF) ""]
if {[llength $copies]} {
  incr wire_count [check_wires $::env(FLAT_BLOCK_SPEF) [lindex $copies 0]]
}
note "parasitics: every driven net annotated, $wire_count wires of the top and the block found in their files"
if {[info exists ::flat_load_only]} {
  return
}

# results
# port budgets count from the mean clock arrival at the top's registers, as sign-off measures it
# with the partitions as views, but timed flat that mean takes in the partitions' registers
# a path from a clocked input port or to an output port is therefore printed here and left to
# sign-off, and all other paths are judged, reset bounds included
proc port_budget {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[llength [get_ports -quiet [get_full_name $end]]]} {
    return 1
  }
  expr {[llength [get_ports -quiet [get_full_name $start]]] && [get_property $path_end startpoint_clock] ne ""}
}

set failed {}
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e29} {
    fail "untimed, no $check check was found"
  }
  set count [sta::endpoint_violation_count $side]
  set total [sta::total_negative_slack_cmd $side]
  note [format "%-5s worst %10s ps, %6d violating endpoints, total %12s ps" $check [time_ps $worst] $count [time_ps $total]]
  if {$worst >= 0} {
    continue
  }
  set judged {}
  set ports 0
  set left {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[port_budget $path_end]} {
      incr ports
      lappend left [format "%-5s left to sign-off: %s to %s, %s ps" $check \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
        [format %.2f [get_property $path_end slack]]]
    } else {
      lappend judged [get_property $path_end slack]
    }
  }
  note [format "%-5s %d of them on port budgets, left to sign-off" $check $ports]
  foreach line $left {
    note $line
  }
  if {[llength $judged]} {
    note [format "%-5s judged here: %d violating endpoints, worst %s ps" $check [llength $judged] \
      [format %.2f [tcl::mathfunc::min {*}$judged]]]
    lappend failed $check
  }
}

# violating endpoints, then the worst paths of each group
close $report
foreach {side check} {max setup min hold} {
  set report [open $report_file a]
  puts $report "\n$check violations, at most 50 a group"
  close $report
  report_checks -path_delay $side -slack_max 0 -group_path_count 50 -format end -digits 2 >> $report_file
  set report [open $report_file a]
  puts $report "\nworst $check paths"
  close $report
  report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $report_file
}
set report [open $report_file a]

if {[llength $failed]} {
  fail "slack, [join $failed { and }] below zero"
}
note "$check_name $label: PASS"
close $report
exit 0
