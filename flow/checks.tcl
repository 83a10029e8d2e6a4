# Stage checks

# Stop the stage
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read constraints, failing on any warning
# A name that matches nothing only warns in the timer, so every warning of the read is taken as an error,
# but for the codes named in allowed.
proc read_constraints {file {allowed {}}} {
  tee -variable messages [list read_sdc $file]
  set warnings {}
  foreach line [regexp -all -inline -line {^\[WARNING [^\]]+\].*$} $messages] {
    regexp {^\[WARNING ([^\]]+)\]} $line -> code
    if {$code ni $allowed} {
      lappend warnings $line
    }
  }
  if {[llength $warnings] > 0} {
    fail "[llength $warnings] warnings while reading $file"
  }
  puts "constraints: $file read without warnings"
}

# Find the macros
proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Check macro legality
# Every macro must be placed inside the core, on the manufacturing grid, and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set errors 0
  foreach inst [macro_insts] {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      puts "macro $name is not placed"
      incr errors
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid != 0 || $oy % $grid != 0} {
      puts "macro $name is off the manufacturing grid at ($ox, $oy)"
      incr errors
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr errors
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        puts "macro $name overlaps $other"
        incr errors
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {$errors > 0} {
    fail "$errors macro placement errors"
  }
  puts "macros: [llength [macro_insts]] placed legally"
}

# Check supply connections
# Every supply pin of every instance must be on a net, and each supply net must pass the grid check.
proc check_supplies {nets} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins unconnected"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} result]} {
      fail "power grid check of $net: $result"
    }
  }
  puts "supplies: every supply pin connected, [join $nets { and }] pass the grid check"
}

# Check that every endpoint is constrained
proc check_constrained {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[string trim $text] ne ""} {
    puts $text
    fail "constraint gaps, see $report"
  }
  puts "constraints: every endpoint constrained"
}
