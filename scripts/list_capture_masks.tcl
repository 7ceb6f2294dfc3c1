# -----------------------------------------------------------------------------
# list_capture_masks.tcl : scan flops whose capture ATPG must mask
# -----------------------------------------------------------------------------
source flow/clock_domains.tcl

set list_file $::env(CAPTURE_LIST)
set failures  0

proc verdict {name pass text} {
  if {$pass} {
    puts [format "PASS  %-22s %s" $name $text]
  } else {
    puts [format "FAIL  %-22s %s" $name $text]
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    file delete -force $::list_file
    puts "CAPTURE MASK LIST FAILED: $::failures items"
    exit 1
  }
  puts "CAPTURE MASK LIST PASSED"
  exit 0
}

proc file_identity {path} {
  set hash [lindex [exec sha256sum $path] 0]
  set stamp [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S"]
  return [format "%s (%s, sha256 %s)" [file normalize $path] $stamp [string range $hash 0 15]]
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
proc read_checked {command path} {
  if {[catch {$command $path} message]} {
    error "$path cannot be read: $message"
  }
}

proc load_netlist {} {
  set libraries $::env(CAPTURE_LIBS)
  if {[llength $libraries] == 0} {
    error "no Liberty files given"
  }
  foreach path [concat $::env(CAPTURE_DB) $::env(CAPTURE_SDC) $libraries] {
    if {![file isfile $path]} {
      error "$path is missing"
    }
  }
  foreach liberty $libraries {
    read_checked read_liberty $liberty
  }
  read_checked read_db $::env(CAPTURE_DB)
  if {[ord::get_db_block] eq "NULL"} {
    error "$::env(CAPTURE_DB) holds no design"
  }
}

# -----------------------------------------------------------------------------
# Constraints as read
# -----------------------------------------------------------------------------
# While the shift SDC is read, every exception is recorded with its text,
# every object query is tried again pattern by pattern, and every sourced
# file is kept for its comments. A query with -quiet is left alone.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set query_commands     {get_pins get_cells get_ports get_nets get_clocks}
set exceptions         {}
set unresolved         {}
set constraint_files   {}

proc record_exception {command arguments} {
  set text ""
  catch {set text [dict get [info frame -2] cmd]}
  lappend ::exceptions [list $command $arguments $text]
}

proc check_patterns {command arguments} {
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -quiet - -of_objects {
        return
      }
      -filter - -hsc {
        lappend options $word [lindex $arguments [incr index]]
      }
      -hierarchical - -hier - -nocase - -regexp - -leaf {
        lappend options $word
      }
      default {
        lappend patterns {*}$word
      }
    }
  }
  foreach pattern $patterns {
    if {[llength [recorded_$command -quiet {*}$options $pattern]] == 0} {
      lappend ::unresolved "$command $pattern"
    }
  }
}

proc read_constraints {path} {
  foreach command [concat $::exception_commands $::query_commands source] {
    rename $command recorded_$command
  }
  foreach command $::exception_commands {
    proc $command {args} [format {
      record_exception %1$s $args
      uplevel 1 [list recorded_%1$s {*}$args]
    } $command]
  }
  foreach command $::query_commands {
    proc $command {args} [format {
      check_patterns %1$s $args
      uplevel 1 [list recorded_%1$s {*}$args]
    } $command]
  }
  proc source {args} {
    lappend ::constraint_files [lindex $args end]
    uplevel 1 [list recorded_source {*}$args]
  }

  set status [catch {read_sdc $path} message]

  foreach command [concat $::exception_commands $::query_commands source] {
    rename $command {}
    rename recorded_$command $command
  }
  if {$status} {
    error "$path cannot be read: $message"
  }
  set ::constraint_files [linsert $::constraint_files 0 $path]
}

# -----------------------------------------------------------------------------
# Text of the constraints
# -----------------------------------------------------------------------------
# The comment above a line. Code and blank lines are passed until a comment
# is met, which then runs up to a rule or to code.
proc comment_above {lines index} {
  set found {}
  for {set line_index [expr {$index - 1}]} {$line_index >= 0} {incr line_index -1} {
    set line [string trim [lindex $lines $line_index]]
    if {[regexp {^#\s*-+$} $line]} {
      if {[llength $found]} {
        break
      }
    } elseif {[string match #* $line]} {
      set found [linsert $found 0 [string trim [string range $line 1 end]]]
    } elseif {[llength $found]} {
      break
    }
  }
  return [join $found " "]
}

# {file line comment} of a command's text or of a variable's definition
proc locate {pattern {exact 1}} {
  foreach path $::constraint_files {
    if {![file isfile $path]} {
      continue
    }
    set text [read_text $path]
    if {$exact} {
      set start [string first $pattern $text]
    } elseif {[regexp -indices -lineanchor $pattern $text match]} {
      set start [lindex $match 0]
    } else {
      set start -1
    }
    if {$start >= 0} {
      set index [regexp -all "\n" [string range $text 0 $start]]
      return [list [file tail $path] [expr {$index + 1}] [comment_above [split $text "\n"] $index]]
    }
  }
  return {}
}

# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------
proc full_names {objects} {
  set names [dict create]
  foreach object $objects {
    dict set names [get_full_name $object] $object
  }
  return $names
}

proc output_pins {objects} {
  set pins {}
  foreach object $objects {
    if {[sta::object_type $object] eq "Instance"} {
      set instance $object
    } elseif {[get_property $object direction] eq "output"} {
      lappend pins $object
      continue
    } else {
      set instance [get_cells -of_objects $object]
    }
    lappend pins {*}[get_pins -quiet -of_objects $instance -filter "direction == output"]
  }
  return $pins
}

proc input_pins {objects} {
  set pins {}
  foreach object $objects {
    if {[sta::object_type $object] eq "Instance"} {
      lappend pins {*}[get_pins -quiet -of_objects $object -filter "direction == input"]
    } else {
      lappend pins $object
    }
  }
  return $pins
}

# A D pin of a scan flop or an ENA pin of a clock gate, or nothing
proc capture_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set name [get_property $pin name]
  if {[get_property $cell is_clock_gate]} {
    return [expr {$name eq "ENA" ? "gate" : ""}]
  }
  if {[is_scan_flop [sta::sta_to_db_inst $cell]]} {
    return [expr {$name eq "D" ? "flop" : ""}]
  }
  return ""
}

# Scan flops clocked through a gate, past buffers, inverters and further
# gates
proc gated_flops {gate} {
  set flops {}
  set seen [dict create]
  set frontier [list [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [sta::db_to_sta_inst $inst]
        if {[is_scan_flop $inst]} {
          lappend flops $cell
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter] ||
                  [get_property $cell is_clock_gate]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $flops
}

# -----------------------------------------------------------------------------
# Exceptions
# -----------------------------------------------------------------------------
# Splits the recorded arguments. Returns {kind from to unsupported}, where
# kind is "port" for an exception that names a port.
proc split_exception {command arguments} {
  set from {}
  set to {}
  set flags {}
  set unsupported {}
  set names_port 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to {
        set objects [lindex $arguments [incr index]]
        foreach object $objects {
          if {[catch {sta::object_type $object} type]} {
            set type "name $object"
          }
          switch -- $type {
            Port {
              set names_port 1
            }
            Pin - Instance {
              lappend [string range $word 1 end] $object
            }
            default {
              lappend unsupported "$word $type"
            }
          }
        }
      }
      -comment {
        incr index
      }
      -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        lappend unsupported $word
        incr index
      }
      -setup - -hold - -rise - -fall - -start - -end - -ignore_clock_latency - -reset_path {
        lappend flags $word
      }
      default {
        if {![string is double -strict $word]} {
          lappend unsupported $word
        }
      }
    }
  }
  if {$names_port} {
    return [list port {} {} {}]
  }
  return [list "$command [join $flags]" $from $to $unsupported]
}

# The groups of an exception are the variables of its text whose objects
# all stand in its -from or -to list.
proc exception_groups {text from to} {
  set from_names [full_names $from]
  set to_names   [full_names $to]
  set groups [dict create from {} to {}]
  foreach variable [lsort -unique [regexp -all -inline {\$\w+} $text]] {
    set variable [string range $variable 1 end]
    if {![info exists ::$variable] || [catch {dict keys [full_names [set ::$variable]]} names] ||
        [llength $names] == 0} {
      continue
    }
    foreach side {from to} names_on_side [list $from_names $to_names] {
      set inside 1
      foreach name $names {
        if {![dict exists $names_on_side $name]} {
          set inside 0
          break
        }
      }
      if {$inside} {
        dict lappend groups $side $variable
      }
    }
  }
  return $groups
}

proc group_of {groups pin} {
  foreach variable [dict get $groups to] {
    if {[dict exists [full_names [set ::$variable]] [get_full_name $pin]]} {
      return $variable
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
proc list_masks {} {
  global exceptions unresolved

  load_netlist
  read_constraints $::env(CAPTURE_SDC)

  verdict patterns [expr {[llength $unresolved] == 0}] \
    [expr {[llength $unresolved] ? "[llength $unresolved] patterns match nothing: [lrange $unresolved 0 4]" : \
      "every pattern of the constraints matches the netlist"}]

  set masks [dict create]
  set mask_cells [dict create]
  set legend {}
  set gates {}
  set ports {}
  set number 0
  foreach exception $exceptions {
    lassign $exception command arguments text
    set place [locate $text]
    if {$text eq "" || [llength $place] == 0} {
      verdict exception_text 0 "the text of a $command cannot be found in the constraints"
      continue
    }
    lassign $place file line comment
    set single_line [regsub -all {\s+} $text " "]

    lassign [split_exception $command $arguments] kind from to unsupported
    if {$kind eq "port"} {
      lappend ports "$file line $line"
      continue
    }
    set label "E[incr number]"
    if {[llength $unsupported] || ([llength $from] == 0 && [llength $to] == 0)} {
      verdict $label 0 "$file line $line cannot be resolved ([join $unsupported ", "]): $single_line"
      continue
    }

    # Capture pins that the exception covers
    if {[llength $from]} {
      set reached [get_fanout -from [output_pins $from] -endpoints_only -flat]
      if {[llength $to]} {
        set targets [full_names [input_pins $to]]
        set covered {}
        foreach pin $reached {
          if {[dict exists $targets [get_full_name $pin]]} {
            lappend covered $pin
          }
        }
      } else {
        set covered $reached
      }
      set category held-data
    } else {
      set covered [input_pins $to]
      set category first-stage
    }

    set groups [exception_groups $text $from $to]
    set flop_count 0
    set gate_count 0
    foreach pin $covered {
      set capture [capture_kind $pin]
      if {$capture eq ""} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {$category eq "held-data"} {
        set group [join [dict get $groups from] " "]
      } else {
        set group [group_of $groups $pin]
      }
      set reason $comment
      if {$group ne ""} {
        set definition [locate "^\\s*set\\s+[lindex $group 0]\\s" 0]
        if {[llength $definition] && [lindex $definition 2] ne ""} {
          set reason [lindex $definition 2]
        }
      }
      if {$capture eq "flop"} {
        dict set mask_cells [get_full_name $cell] $cell
        dict lappend masks [get_full_name $cell] [list $label $category $reason]
        incr flop_count
      } else {
        lappend gates [list $cell $label $reason]
        incr gate_count
      }
    }
    verdict $label [expr {$flop_count > 0}] \
      "$file line $line, $flop_count scan flops and $gate_count clock gates"
    lappend legend [list $label $file $line $single_line $category $flop_count $gate_count $comment]
  }
  if {$number == 0} {
    verdict exceptions 0 "the constraints hold no exception between registers"
  }

  # A gate whose enable is captured wrongly clocks its flops wrongly too.
  set gate_rows {}
  foreach entry $gates {
    lassign $entry gate label reason
    set flops [gated_flops $gate]
    foreach flop $flops {
      dict set mask_cells [get_full_name $flop] $flop
      dict lappend masks [get_full_name $flop] [list $label gated "clocked through [get_full_name $gate]. $reason"]
    }
    lappend gate_rows [list [get_full_name $gate] [clock_domain [sta::sta_to_db_inst $gate]] $label [llength $flops]]
  }

  # Tree of every flop
  set rows {}
  set treeless {}
  set order {first-stage 0 held-data 1 gated 2}
  dict for {name entries} $masks {
    set tree [clock_domain [sta::sta_to_db_inst [dict get $mask_cells $name]]]
    if {$tree eq ""} {
      lappend treeless $name
    }
    set ranked [lsort -integer -index 0 [lmap entry $entries {list [dict get $order [lindex $entry 1]] {*}$entry}]]
    lassign [lindex $ranked 0] rank label category reason
    set labels     [lsort -unique [lmap entry $ranked {lindex $entry 1}]]
    set categories [lsort -unique [lmap entry $ranked {lindex $entry 2}]]
    set categories [lsort -command [list by_rank $order] $categories]
    lappend rows [list $rank $name $tree [join $labels ,] [join $categories ,] $reason]
  }
  verdict trees [expr {[llength $treeless] == 0}] \
    [expr {[llength $treeless] ? "[llength $treeless] flops on no single tree, such as [lindex $treeless 0]" : \
      "[llength $rows] flops, each on one clock tree"}]

  if {$::failures} {
    return
  }
  write_list $rows $legend $gate_rows $ports
}

proc by_rank {order first second} {
  return [expr {[dict get $order $first] - [dict get $order $second]}]
}

proc wrapped {text prefix {width 88}} {
  set lines {}
  set line $prefix
  foreach word [split $text " "] {
    if {$word eq ""} {
      continue
    }
    if {[string length "$line $word"] > $width && $line ne $prefix} {
      lappend lines $line
      set line $prefix
    }
    set line [expr {$line eq $prefix ? "$prefix$word" : "$line $word"}]
  }
  lappend lines $line
  return [join $lines "\n"]
}

proc write_list {rows legend gate_rows ports} {
  set width 40
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row 1]])}]
  }

  set list [open $::list_file w]
  puts $list "# Scan flops whose captured value ATPG must mask"
  puts $list "#"
  puts $list "# Written by scripts/list_capture_masks.tcl from the shift constraints on the netlist below."
  puts $list "# database     [file_identity $::env(CAPTURE_DB)]"
  foreach path [lsort -unique $::constraint_files] {
    if {[string match constraints/* $path] || [file dirname $path] eq [file dirname $::env(CAPTURE_SDC)]} {
      puts $list "# constraints  [file_identity $path]"
    }
  }
  puts $list "#"
  puts $list "# A capture cycle (test_mode 1, scan_en 0) clocks the four trees from scan_clk"
  puts $list "# and is timed in no mode. The functional constraints lift hold between clocks,"
  puts $list "# which no longer differ, and the shift constraints lift it at the pins below"
  puts $list "# because scan_en blocks D in shift. A flop captures a crossing unchecked if"
  puts $list "# its D pin ends an excepted path, or if it is clocked through a gate whose"
  puts $list "# enable does."
  puts $list "#"
  puts $list "# Exceptions between registers"
  set reasons [dict create]
  foreach entry $legend {
    lassign $entry label file line text category flops gates comment
    puts $list [format "# %-4s %s line %d, %s, %d flops, %d gates" $label $file $line $category $flops $gates]
    puts $list "#      $text"
    dict lappend reasons $comment $label
  }
  dict for {comment labels} $reasons {
    puts $list "#"
    puts $list "# Reason given for [join $labels ", "]:"
    puts $list [wrapped $comment "#      "]
  }
  if {[llength $ports]} {
    puts $list "#"
    puts $list "# Exceptions that name ports bound the tester's timing and are not listed:"
    puts $list "#      [join $ports ", "]"
  }
  if {[llength $gate_rows]} {
    puts $list "#"
    puts $list "# Clock gates whose enable ends an excepted path"
    foreach row [lsort -index 0 $gate_rows] {
      puts $list [format "# %-${width}s %-9s %-4s %4d flops" {*}$row]
    }
  }
  puts $list "#"
  set counts [dict create first-stage 0 held-data 0 gated 0]
  set also_gated 0
  foreach row $rows {
    set categories [split [lindex $row 4] ,]
    dict incr counts [lindex $categories 0]
    if {[llength $categories] > 1 && "gated" in $categories} {
      incr also_gated
    }
  }
  puts $list [format "# %d flops: %d first-stage, %d held-data, %d gated only. %d held-data flops are" \
    [llength $rows] [dict get $counts first-stage] [dict get $counts held-data] [dict get $counts gated] $also_gated]
  puts $list "# also clocked through a gate above."
  puts $list "#"
  puts $list [format "# %-[expr {$width - 2}]s %-9s %-9s %-17s %s" instance tree exception category reason]
  foreach row [lsort -integer -index 0 [lsort -index 1 $rows]] {
    puts $list [format "%-${width}s %-9s %-9s %-17s %s" {*}[lrange $row 1 end]]
  }
  close $list
}

if {[catch list_masks message]} {
  verdict capture_masks 0 "cannot be listed: $message"
}
finish
