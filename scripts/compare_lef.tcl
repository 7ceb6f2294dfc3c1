# -----------------------------------------------------------------------------
# compare_lef.tcl : outline and pins of two block abstracts
# -----------------------------------------------------------------------------
# Usage: tclsh scripts/compare_lef.tcl REFERENCE.lef CANDIDATE.lef
# Exit 0 only when the candidate has the reference's outline, class and
# every pin with the same direction, use, layers and shapes.

if {[llength $argv] != 2} {
  puts "usage: compare_lef.tcl REFERENCE.lef CANDIDATE.lef"
  exit 2
}
lassign $argv reference candidate

# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------
# One macro a file. Header statements and pin bodies are kept as lists of
# lines with their spacing made even, so that only content is compared.
proc read_abstract {path} {
  if {![file readable $path]} {
    error "$path cannot be read"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  set macros 0
  set section ""
  set header {}
  set pins [dict create]
  set order {}
  set obstructions {}
  foreach line $lines {
    set line [string trim [regsub -all {\s+} $line " "]]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    switch -regexp -matchvar match -- $line {
      {^MACRO (\S+)$} {
        incr macros
        set section header
        set name [lindex $match 1]
      }
      {^PIN (\S+)$} {
        set section pin
        set pin [lindex $match 1]
        if {[dict exists $pins $pin]} {
          error "$path: pin $pin is listed twice"
        }
        dict set pins $pin {}
        lappend order $pin
      }
      {^END (\S+)$} {
        set ended [lindex $match 1]
        if {$section eq "pin" && $ended eq $pin} {
          set section header
        } elseif {$section eq "obs" && $ended eq ""} {
          set section header
        } elseif {$section in {header obs} && [info exists name] && $ended eq $name} {
          set section done
        } elseif {$section eq "pin"} {
          dict lappend pins $pin $line
        }
      }
      {^OBS$} {
        set section obs
      }
      {^END$} {
        if {$section eq "obs"} {
          set section header
        } elseif {$section eq "pin"} {
          dict lappend pins $pin $line
        }
      }
      default {
        switch $section {
          header  { lappend header $line }
          pin     { dict lappend pins $pin $line }
          obs     { lappend obstructions $line }
        }
      }
    }
  }
  if {$macros != 1} {
    error "$path holds $macros macros, expected one"
  }
  if {[dict size $pins] == 0} {
    error "$path has no pins"
  }
  return [dict create name $name header $header pins $pins order $order obs $obstructions]
}

if {[catch {
  set expected [read_abstract $reference]
  set found    [read_abstract $candidate]
} message]} {
  puts "FAIL  read                   $message"
  exit 1
}

set failures 0
proc verdict {name pass text} {
  puts [format "%s  %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
  if {!$pass} {
    incr ::failures
  }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The macro's own statements (class, foreign, origin, size, symmetry, site)
set expected_header [dict get $expected header]
set found_header    [dict get $found header]
set outline_notes {}
foreach line $expected_header {
  if {[lsearch -exact $found_header $line] < 0} {
    lappend outline_notes "missing '$line'"
  }
}
foreach line $found_header {
  if {[lsearch -exact $expected_header $line] < 0} {
    lappend outline_notes "extra '$line'"
  }
}
set size [lsearch -inline -glob $expected_header "SIZE *"]
verdict outline [expr {[dict get $expected name] eq [dict get $found name] && $outline_notes eq {}}] \
  [expr {$outline_notes eq {} ? "[dict get $found name], $size" : [join $outline_notes "; "]}]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every pin of the reference must stand in the candidate with the same
# body, and the candidate may have no other pin. The supply pins count.
set expected_pins [dict get $expected pins]
set found_pins    [dict get $found pins]
set missing {}
set extra   {}
set changed {}
dict for {pin body} $expected_pins {
  if {![dict exists $found_pins $pin]} {
    lappend missing $pin
  } elseif {[dict get $found_pins $pin] ne $body} {
    lappend changed $pin
  }
}
dict for {pin body} $found_pins {
  if {![dict exists $expected_pins $pin]} {
    lappend extra $pin
  }
}
set pin_notes {}
foreach {label list} [list missing $missing extra $extra changed $changed] {
  if {[llength $list]} {
    lappend pin_notes "[llength $list] $label, such as [lindex $list 0]"
  }
}
verdict pins [expr {$pin_notes eq {}}] \
  [expr {$pin_notes eq {} ? "[dict size $found_pins] pins with equal direction, use, layers and shapes" : [join $pin_notes "; "]}]

foreach pin $changed {
  puts "      $pin"
  puts "        reference: [join [dict get $expected_pins $pin] { | }]"
  puts "        candidate: [join [dict get $found_pins $pin] { | }]"
}

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------
set obstruction_equal [expr {[lsort [dict get $expected obs]] eq [lsort [dict get $found obs]]}]
verdict obstructions $obstruction_equal \
  [expr {$obstruction_equal ? "[llength [dict get $found obs]] obstruction statements equal" : "the obstructions differ"}]

if {$failures} {
  puts "LEF COMPARISON FAILED: $failures items"
  exit 1
}
puts "LEF COMPARISON PASSED"
exit 0
