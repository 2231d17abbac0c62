source [file join [file dirname [info script]] stage.tcl]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set corners {slow fast}
set views $::env(BACK_VIEWS_DIR)
set work [file join $::env(OBJECTS_DIR) views]
file mkdir $views $work

read_db $results/6_final.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_spef $results/6_final_$corner.spef

# exception reasons
# write_sdc drops comments and merges exceptions, so each call is recorded with the comment block right
# above it in the source SDC, and matched again to the written lines below.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
  set_disable_timing set_clock_groups set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense
  create_generated_clock}
set reasons {}

proc object_name {object} {
  if {[regexp {^_[0-9a-f]+_p_\w+$} $object]} {
    return [get_property $object full_name]
  }
  return $object
}

proc exception_key {words} {
  set side both
  set values {}
  set ends {-from {} -to {} -through {} objects {}}
  for {set index 1} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[regexp {^-(?:rise_|fall_)?(from|to|through)$} $word -> end]} {
      set objects [concat {*}[lindex $words [incr index]]]
      dict lappend ends -$end {*}[lmap object $objects {object_name $object}]
    } elseif {$word in {-comment -name -source -master_clock -divide_by -multiply_by -edges -edge_shift}} {
      incr index
    } elseif {$word eq "-setup"} {
      set side max
    } elseif {$word eq "-hold"} {
      set side min
    } elseif {[string is double -strict $word]} {
      lappend values [expr {double($word)}]
    } elseif {![string match -* $word]} {
      dict lappend ends objects {*}[lmap object [concat {*}$word] {object_name $object}]
    }
  }
  return [list [lindex $words 0] $side $values $ends]
}

proc comment_above {file line} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set comment {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    if {![regexp {^\s*#\s?(.*)$} [lindex $lines $index] -> text]} {
      break
    }
    set comment [linsert $comment 0 $text]
  }
  return $comment
}

proc record_reason {command op} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [string match *.sdc [dict get $frame file]]} {
      lappend ::reasons [list [exception_key $command] [comment_above [dict get $frame file] [dict get $frame line]]]
      return
    }
  }
}

foreach command $exception_commands {
  trace add execution $command enter record_reason
}

# constraints as sign-off reads them
set ::clock_tree_built 1
uplevel #0 [list source $flow_dir/constraints/zenith_sar_$mode.sdc]
foreach command $exception_commands {
  trace remove execution $command enter record_reason
}

# The parasitics are read again, because the loads that the SDC sets are timed wrongly until then.
read_spef $results/6_final_$corner.spef
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# register latencies
# Each corner writes the rising-edge latency of every register against its clock's mean, as the
# clock_arrival procedures of sdc.tcl measure them, so that the last corner can choose one reference
# pin for both.
set stream [open $work/${mode}_$corner.latency w]
if {[info commands ::clock_arrival::measure] ne ""} {
  foreach clock [all_clocks] {
    if {[catch {::clock_arrival::measure $clock} measured]} {
      continue
    }
    lassign $measured name pins means
    if {![dict size $means]} {
      continue
    }
    set mean [lindex [dict values $means] 0]
    foreach pin [dict keys $pins] {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $rising $name]} {
        puts $stream [list $name [get_full_name $pin] [expr {[lindex [dict values [dict get $rising $name]] 0] - $mean}]]
      }
    }
  }
}
close $stream

write_sdc -no_timestamp $work/${mode}_$corner.sdc
if {$corner ne [lindex $corners end]} {
  exit
}

# reference pins
# Sign-off takes, at each corner, the register nearest the mean. The view takes the register whose
# arrival stays closest to that register's at every corner.
set offsets {}
foreach view_corner $corners {
  set table $work/${mode}_$view_corner.latency
  if {![file exists $table] || [file mtime $table] < [file mtime $results/6_final.odb]} {
    utl::error FLW 21 "$table is missing or older than 6_final.odb: run the $view_corner session of $mode first"
  }
  set stream [open $table]
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign $line clock pin offset
    set values [expr {[dict exists $offsets $clock $pin] ? [dict get $offsets $clock $pin] : {}}]
    dict set offsets $clock $pin [linsert $values end $offset]
  }
  close $stream
}
set chosen {}
dict for {clock pins} $offsets {
  set pins [dict filter $pins script {pin values} {expr {[llength $values] == [llength $corners]}}]
  if {![dict size $pins]} {
    continue
  }
  set nearest {}
  foreach index [lsearch -all $corners *] {
    set ranked [lmap {pin values} $pins {list [expr {abs([lindex $values $index])}] $pin [lindex $values $index]}]
    lappend nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  }
  set ranked {}
  dict for {pin values} $pins {
    set distance [tcl::mathfunc::max {*}[lmap value $values target $nearest {expr {abs($value - $target)}}]]
    lappend ranked [list $distance $pin $values]
  }
  dict set chosen $clock [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
}

# written constraints, read back as statements
set stream [open $work/${mode}_$corner.sdc]
set text [read $stream]
close $stream
set statements {}
set statement {}
foreach line [split $text "\n"] {
  append statement $line
  if {[string index $line end] eq "\\"} {
    append statement "\n"
    continue
  }
  lappend statements $statement
  set statement {}
}

set parser [interp create -safe]
foreach kind {clocks ports pins cells nets lib_cells lib_pins} {
  $parser eval [list proc get_$kind {args} {return [lindex $args end]}]
}
foreach command $exception_commands {
  $parser eval [list proc $command {args} "return \[list $command {*}\$args\]"]
}

proc reasons_of {key} {
  lassign $key command side values ends
  set found {}
  foreach entry $::reasons {
    lassign $entry source comment
    lassign $source source_command source_side source_values source_ends
    if {$source_command ne $command || $source_side ne $side || [llength $source_values] != [llength $values]} {
      continue
    }
    set same 1
    foreach value $values source_value $source_values {
      if {abs($value - $source_value) > 1e-6} {
        set same 0
      }
    }
    dict for {end objects} $ends {
      set source_objects [dict get $source_ends $end]
      if {[llength $objects] == 0 && [llength $source_objects] == 0} {
        continue
      }
      set overlap 0
      foreach object $objects {
        if {$object in $source_objects} {
          set overlap 1
          break
        }
      }
      set same [expr {$same && $overlap}]
    }
    if {$same && [llength $comment] && $comment ni $found} {
      lappend found $comment
    }
  }
  return $found
}

# view
set output [list "# zenith_sar, mode $mode, written from 6_final.odb with the clock trees propagated"]
if {[dict size $chosen]} {
  lappend output "# Port delays given with -reference_pin count from the mean clock arrival at the registers of" \
    "# their clock, which sign-off takes at each corner from the register nearest the mean. The pin" \
    "# here is the register that stays closest to that one at the [join $corners { and }] corners" \
    "# (offset from the mean):"
  dict for {clock choice} $chosen {
    lassign $choice distance pin values
    set figures [lmap view_corner $corners value $values {format "%s %+.1f ps" $view_corner [expr {$value * 1e12}]}]
    lappend output "#   $clock $pin, [join $figures {, }]"
  }
}
set missing 0
foreach statement $statements {
  if {[string trim $statement] eq "" || [string match #* $statement]} {
    continue
  }
  set command [lindex [regexp -inline {^\w+} $statement] 0]
  if {$command in {set_input_delay set_output_delay}
      && [regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $statement -> clock] && [dict exists $chosen $clock]} {
    set pin [lindex [dict get $chosen $clock] 1]
    regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $statement "-reference_pin \[get_pins {$pin}\]" statement
  }
  if {$command in $exception_commands} {
    set found [reasons_of [exception_key [$parser eval $statement]]]
    if {![llength $found]} {
      puts "no reason found for: $statement"
      incr missing
    }
    foreach comment $found {
      foreach text $comment {
        lappend output "# $text"
      }
    }
  }
  lappend output $statement
}
interp delete $parser
if {$missing} {
  utl::error FLW 20 "$mode: $missing exceptions without a comment right above them in the source SDC"
}

set stream [open $views/zenith_sar_$mode.sdc w]
puts $stream [join $output "\n"]
close $stream
puts "written $views/zenith_sar_$mode.sdc"
