# -----------------------------------------------------------------------------
# list_capture_masks.tcl : scan flops whose capture ATPG must mask
# -----------------------------------------------------------------------------
source flow/clock_domains.tcl

set list_file  [expr {[info exists ::env(CAPTURE_LIST)] ? $::env(CAPTURE_LIST) : ""}]
set check_file [expr {[info exists ::env(CAPTURE_LIST_CHECK)] ? $::env(CAPTURE_LIST_CHECK) : ""}]
set failures   0

proc verdict {name pass text} {
  if {$pass} {
    puts [format "PASS  %-22s %s" $name $text]
  } else {
    puts [format "FAIL  %-22s %s" $name $text]
    incr ::failures
  }
}

# A list given for checking is left as it is on a failure.
proc finish {} {
  if {$::failures > 0} {
    if {$::check_file eq "" && $::list_file ne ""} {
      file delete -force $::list_file
    }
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
  if {[llength $::env(CAPTURE_CONSTRAINTS)] == 0} {
    error "no constraint files given"
  }
  foreach path [concat $::env(CAPTURE_DB) $::env(CAPTURE_CONSTRAINTS) $libraries] {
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
# While the capture constraints are read, every exception is recorded with
# its text, every object query is tried again pattern by pattern, and every
# sourced file is kept for its comments. A query with -quiet is left alone.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
                        set_clock_groups set_disable_timing set_data_check}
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
  set wrapped [lmap command [concat $::exception_commands $::query_commands source] {
    if {[llength [info commands $command]] == 0} continue
    set command
  }]
  foreach command $wrapped {
    rename $command recorded_$command
  }
  foreach command $::exception_commands {
    if {$command in $wrapped} {
      proc $command {args} [format {
        record_exception %1$s $args
        uplevel 1 [list recorded_%1$s {*}$args]
      } $command]
    }
  }
  foreach command $::query_commands {
    if {$command in $wrapped} {
      proc $command {args} [format {
        check_patterns %1$s $args
        uplevel 1 [list recorded_%1$s {*}$args]
      } $command]
    }
  }
  proc source {args} {
    lappend ::constraint_files [lindex $args end]
    uplevel 1 [list recorded_source {*}$args]
  }

  lappend ::constraint_files $path
  set status [catch {read_sdc $path} message]

  foreach command $wrapped {
    rename $command {}
    rename recorded_$command $command
  }
  if {$status} {
    error "$path cannot be read: $message"
  }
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

# {file line comment} of a command's text
proc locate {text} {
  foreach path $::constraint_files {
    if {![file isfile $path]} {
      continue
    }
    set content [read_text $path]
    set start [string first $text $content]
    if {$start >= 0} {
      set index [regexp -all "\n" [string range $content 0 $start]]
      return [list [file tail $path] [expr {$index + 1}] [comment_above [split $content "\n"] $index]]
    }
  }
  return {}
}

# -----------------------------------------------------------------------------
# Exceptions
# -----------------------------------------------------------------------------
# Each class of the exception files has its own variable.
set class_variables {
  capture_hold_first_stages first-stage
  capture_hold_held_data    held-data
  capture_hold_input_ports  port
  capture_hold_other        other
}

# Pins of a -to list, with the objects that are no pins
proc to_pins {objects} {
  set pins {}
  set others {}
  foreach object $objects {
    if {[catch {sta::object_type $object} type]} {
      set found [get_pins -quiet $object]
      if {[llength $found]} {
        lappend pins {*}$found
      } else {
        lappend others "name $object"
      }
    } elseif {$type eq "Pin"} {
      lappend pins $object
    } else {
      lappend others "[string tolower $type] [get_full_name $object]"
    }
  }
  return [list $pins $others]
}

# Only a hold false path to the D pins of scan flops can be covered by
# masks. Returns {pins problems}.
proc check_exception {command arguments} {
  set problems {}
  if {$command ne "set_false_path"} {
    return [list {} [list "$command is no hold false path"]]
  }
  set pins {}
  set others {}
  set hold 0
  set to_count 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -hold {
        set hold 1
      }
      -to {
        incr to_count
        lassign [to_pins [lindex $arguments [incr index]]] found other
        lappend pins {*}$found
        lappend others {*}$other
      }
      -comment {
        incr index
      }
      -from - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        lappend problems "has $word"
        incr index
      }
      default {
        lappend problems "has $word"
      }
    }
  }
  if {!$hold} {
    lappend problems "is not for hold alone"
  }
  if {$to_count != 1 || [llength $pins] == 0} {
    lappend problems "names no -to pins"
  }
  foreach other $others {
    lappend problems "ends at the $other"
  }
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin name] ne "D" || ![is_scan_flop [sta::sta_to_db_inst $cell]]} {
      lappend problems "ends at [get_full_name $pin], no scan flop's D pin"
    }
  }
  return [list $pins $problems]
}

proc exception_class {text} {
  set classes {}
  foreach variable [regexp -all -inline {\$\w+} $text] {
    set variable [string range $variable 1 end]
    if {[dict exists $::class_variables $variable]} {
      lappend classes [dict get $::class_variables $variable]
    }
  }
  return [lsort -unique $classes]
}

# -----------------------------------------------------------------------------
# Mask lists
# -----------------------------------------------------------------------------
# The instance names of a list, the first word of each line that is no
# comment. A name listed twice is a problem.
proc read_list {path} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
  set names [dict create]
  set problems {}
  set number 0
  foreach line [split [read_text $path] "\n"] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    regexp {^\s*(\S+)} $line -> name
    if {[dict exists $names $name]} {
      lappend problems "line $number lists $name again"
    }
    dict set names $name $number
  }
  return [list $names $problems]
}

proc compare_list {path flops} {
  lassign [read_list $path] names problems
  set missing {}
  foreach name [dict keys $flops] {
    if {![dict exists $names $name]} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name [dict keys $names] {
    if {![dict exists $flops $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing]} {
    lappend problems "excepted flops missing: [llength $missing], such as [lindex [lsort $missing] 0]"
  }
  if {[llength $extra]} {
    lappend problems "flops listed but not excepted: [llength $extra], such as [lindex [lsort $extra] 0]"
  }
  verdict list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? \
    "[file tail $path]: [join $problems {; }]" : \
    "[file tail $path] holds exactly the [dict size $flops] excepted flops"}]
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
proc list_masks {} {
  global exceptions unresolved

  if {$::check_file eq "" && $::list_file eq ""} {
    error "neither CAPTURE_LIST nor CAPTURE_LIST_CHECK is set"
  }
  load_netlist
  foreach path $::env(CAPTURE_CONSTRAINTS) {
    read_constraints $path
  }

  verdict patterns [expr {[llength $unresolved] == 0}] \
    [expr {[llength $unresolved] ? "[llength $unresolved] patterns match nothing: [lrange $unresolved 0 4]" : \
      "every pattern of the constraints matches the netlist"}]

  set masks [dict create]
  set mask_cells [dict create]
  set legend {}
  set number 0
  foreach exception $exceptions {
    lassign $exception command arguments text
    set label "E[incr number]"
    set place [locate $text]
    if {$text eq "" || [llength $place] == 0} {
      verdict $label 0 "the text of a $command cannot be found in the constraints"
      continue
    }
    lassign $place file line reason
    set single_line [regsub -all {\s+} $text " "]

    lassign [check_exception $command $arguments] pins problems
    set classes [exception_class $text]
    if {[llength $classes] != 1} {
      lappend problems "names [expr {[llength $classes] ? {more than one} : {none}}] of the class variables"
    }
    if {$reason eq ""} {
      lappend problems "has no comment giving its reason"
    }
    if {[llength $problems]} {
      verdict $label 0 "$file line $line [join [lsort -unique $problems] {, }]: $single_line"
      continue
    }

    set category [lindex $classes 0]
    set flop_count 0
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {![dict exists $mask_cells $name]} {
        incr flop_count
      }
      dict set mask_cells $name $cell
      dict lappend masks $name [list $label $category $reason]
    }
    verdict $label 1 "$file line $line, $category, $flop_count scan flop D pins"
    lappend legend [list $label $file $line $single_line $category $flop_count $reason]
  }
  if {$number == 0} {
    verdict exceptions 1 "the capture constraints hold no exception, so no flop is masked"
  }

  # Tree of every flop
  set rows {}
  set treeless {}
  dict for {name entries} $masks {
    set tree [clock_domain [sta::sta_to_db_inst [dict get $mask_cells $name]]]
    if {$tree eq ""} {
      lappend treeless $name
    }
    set labels     [join [lsort -unique [lmap entry $entries {lindex $entry 0}]] ,]
    set categories [join [lsort -unique [lmap entry $entries {lindex $entry 1}]] ,]
    lappend rows [list $name $tree $labels $categories [lindex $entries 0 2]]
  }
  verdict trees [expr {[llength $treeless] == 0}] \
    [expr {[llength $treeless] ? "[llength $treeless] flops on no single tree, such as [lindex $treeless 0]" : \
      [expr {[llength $rows] ? "[llength $rows] flops, each on one clock tree" : "no flop to place on a tree"}]}]

  if {$::failures} {
    return
  }
  if {$::check_file ne ""} {
    compare_list $::check_file $mask_cells
    return
  }
  write_list $rows $legend
  compare_list $::list_file $mask_cells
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

proc write_list {rows legend} {
  set width 40
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row 0]])}]
  }

  set list [open $::list_file.next w]
  puts $list "# Scan flops whose captured value ATPG must mask"
  puts $list "#"
  puts $list "# Written by scripts/list_capture_masks.tcl from the capture constraints on the netlist below."
  puts $list "# database     [file_identity $::env(CAPTURE_DB)]"
  set given $::env(CAPTURE_CONSTRAINTS)
  set folders [lsort -unique [lmap path $given {file dirname $path}]]
  foreach path $::constraint_files {
    if {$path in $given || [file dirname $path] in $folders} {
      puts $list "# constraints  [file_identity $path]"
    }
  }
  puts $list "#"
  puts $list "# A capture cycle (test_mode 1, scan_en 0) clocks the four trees from scan_clk"
  puts $list "# and is timed in the capture mode. The capture constraints of a fixed layout"
  puts $list "# lift hold at the D pins of the flops below, whose capture from another tree"
  puts $list "# fails hold at some corner. Their captured values are unchecked, so ATPG must"
  puts $list "# mask them. Every other capture is timed for setup and hold."

  if {[llength $legend]} {
    puts $list "#"
    puts $list "# Capture exceptions"
    set reasons [dict create]
    foreach entry $legend {
      lassign $entry label file line text category flops reason
      puts $list [format "# %-4s %s line %d, %s, %d flops" $label $file $line $category $flops]
      puts $list "#      $text"
      dict lappend reasons $reason $label
    }
    dict for {reason labels} $reasons {
      puts $list "#"
      puts $list "# Reason given for [join $labels ", "]:"
      puts $list [wrapped $reason "#      "]
    }
  } else {
    puts $list "#"
    puts $list "# The capture constraints hold no exception, so no flop is masked."
  }

  puts $list "#"
  set counts [dict create first-stage 0 held-data 0 port 0 other 0]
  foreach row $rows {
    foreach category [split [lindex $row 3] ,] {
      dict incr counts $category
    }
  }
  puts $list [format "# %d flops: %d first-stage, %d held-data, %d port, %d other." [llength $rows] \
    [dict get $counts first-stage] [dict get $counts held-data] [dict get $counts port] [dict get $counts other]]
  puts $list "#"
  puts $list [format "# %-[expr {$width - 2}]s %-9s %-9s %-12s %s" instance tree exception category reason]
  foreach row [lsort -index 0 $rows] {
    puts $list [format "%-${width}s %-9s %-9s %-12s %s" {*}$row]
  }
  close $list
  file rename -force $::list_file.next $::list_file
}

if {[catch list_masks message]} {
  verdict capture_masks 0 "cannot be listed: $message"
}
finish
