# Port budgets of one mode
#
# Usage: tclsh scripts/handoff/sdc_budgets.tcl SDC PORTS
# PORTS holds one port a line, "name direction".

set sdc [lindex $argv 0]
set port_file [lindex $argv 1]

# Read the ports
set ports {}
set directions {}
set channel [open $port_file]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    lappend ports [lindex $line 0]
    dict set directions [lindex $line 0] [lindex $line 1]
  }
}
close $channel
if {[llength $ports] == 0} {
  puts stderr "sdc_budgets: no ports in $port_file"
  exit 1
}

set clocks {}
set records {}

proc record {port key value} {
  global records
  dict set records $port $key $value
}

# Match names as the timer does
# A pattern without wildcards names one port exactly, brackets included.
proc match_ports {patterns} {
  global ports
  set found {}
  foreach pattern [concat {*}$patterns] {
    set hits {}
    if {[string first * $pattern] < 0 && [string first ? $pattern] < 0} {
      set name [string map {\\ {}} $pattern]
      if {$name in $ports} {
        set hits [list $name]
      }
    } else {
      set hits [lsearch -all -inline -glob $ports $pattern]
    }
    if {[llength $hits] == 0} {
      error "no port matches $pattern"
    }
    lappend found {*}$hits
  }
  return [lsort -unique $found]
}

# Stand in for the object queries
proc get_ports {args} { match_ports $args }
proc all_inputs {} { port_direction INPUT }
proc all_outputs {} { port_direction OUTPUT }
proc port_direction {direction} {
  global directions
  dict keys [dict filter $directions value $direction]
}
proc get_clocks {names} { lmap name $names { list clock $name } }
proc all_clocks {} { get_clocks [dict keys $::clocks] }
proc get_lib_cells {args} { return {} }

# Stand in for the arrival helper
# Budgets are read from the clock edge, so the reference pin that the helper picks after the tree is left out.
proc at_mean_arrival {clock} { list -clock $clock }
proc mean_clock_arrival {args} { return 0.0 }

# Split options from values
proc parse {arguments flags options} {
  set parsed [dict create positional {}]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $flags} {
      dict set parsed $word 1
    } elseif {$word in $options} {
      incr index
      dict set parsed $word [lindex $arguments $index]
    } elseif {[string match -* $word] && ![string is double $word]} {
      error "option $word is not known"
    } else {
      dict lappend parsed positional $word
    }
  }
  return $parsed
}

# Record clocks and cases
proc create_clock {args} {
  set parsed [parse $args {-add} {-name -period -waveform}]
  dict set ::clocks [dict get $parsed -name] [list [dict get $parsed -period] [concat {*}[dict get $parsed positional]]]
}
proc set_case_analysis {value targets} {
  foreach port $targets {
    record $port case $value
  }
}

# Record port delays
proc port_delay {kind arguments} {
  set parsed [parse $arguments {-max -min -add_delay -rise -fall -clock_fall} {-clock -reference_pin}]
  lassign [dict get $parsed positional] delay targets
  set sides {}
  if {[dict exists $parsed -max]} { lappend sides max }
  if {[dict exists $parsed -min]} { lappend sides min }
  if {$sides eq {}} { set sides {max min} }
  foreach port $targets {
    record $port kind $kind
    record $port clock [lindex [dict get $parsed -clock] end]
    foreach side $sides {
      record $port $side $delay
    }
  }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

# Record exceptions at ports
# Clocks come as pairs from get_clocks, so a clock named as a port is never taken for it.
proc exception {name arguments flags options} {
  set parsed [parse $arguments $flags $options]
  set text [concat $name [dict get $parsed positional] [dict keys [dict filter $parsed key -setup -hold]]]
  foreach side {-from -to} {
    if {[dict exists $parsed $side]} {
      foreach port [dict get $parsed $side] {
        if {[dict exists $::directions $port]} {
          set known {}
          if {[dict exists $::records $port exceptions]} {
            set known [dict get $::records $port exceptions]
          }
          record $port exceptions [linsert $known end "$text ($side)"]
        }
      }
    }
  }
}
proc set_max_delay {args} { exception max_delay $args {-ignore_clock_latency -rise -fall} {-from -to -through} }
proc set_min_delay {args} { exception min_delay $args {-ignore_clock_latency -rise -fall} {-from -to -through} }
proc set_false_path {args} { exception false_path $args {-setup -hold -rise -fall} {-from -to -through} }
proc set_multicycle_path {args} { exception multicycle $args {-setup -hold -start -end} {-from -to -through} }

# Leave out what no budget depends on
foreach command {set_clock_uncertainty set_driving_cell set_load set_timing_derate set_propagated_clock} {
  proc $command {args} {}
}

# Source the project's files only
# Files outside the repository hold helpers, which the stand-ins above replace.
rename source tcl_source
proc source {file} {
  if {[file pathtype $file] eq "relative"} {
    uplevel #0 [list tcl_source $file]
  }
}

if {[catch {source $sdc} message]} {
  puts stderr "sdc_budgets: $sdc: $message"
  exit 1
}

# Print the clocks and ports
dict for {name clock} $clocks {
  puts "clock\t$name\t[lindex $clock 0]\t[join [lindex $clock 1] ,]"
}
foreach port $ports {
  set fields [dict create kind {} clock {} max {} min {} case {} exceptions {}]
  if {[dict exists $records $port]} {
    set fields [dict merge $fields [dict get $records $port]]
  }
  puts [join [list port $port [dict get $fields kind] [dict get $fields clock] [dict get $fields max] \
    [dict get $fields min] [dict get $fields case] [join [dict get $fields exceptions] {; }]] \t]
}
