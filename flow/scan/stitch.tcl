# Scan chain stitch

if {![info exists ::scan_chains]} {
  error "scan stitch: set ::scan_chains to the number of chains of each clock"
}
if {![info exists ::scan_clock_nets]} {
  set ::scan_clock_nets {}
}
if {![info exists ::scan_report]} {
  if {[info exists ::env(RESULTS_DIR)]} {
    set ::scan_report [file join $::env(RESULTS_DIR) scan_chains.txt]
  } else {
    set ::scan_report scan_chains.txt
  }
}
if {![info exists ::scan_max_length]} {
  set ::scan_max_length 1000
}
if {![info exists ::scan_out_buffer]} {
  set ::scan_out_buffer BUFx2_ASAP7_75t_R
}

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

proc scan_single_input {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc scan_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back to its port through buffers, inverters and clock
# gates, and return the port and the number of inversions on the way.
proc scan_clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan_single_input $master]} {
      if {[string match *INV* [$master getName]]} {
        incr inversions
      }
      set net [[scan_input_iterm $inst] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc scan_is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# Find the flop whose D a first stage drives, through buffers and inverters.
proc scan_sync_partner {inst} {
  set frontier [list [[$inst findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {$load eq $inst} {
          continue
        }
        if {[scan_is_scan_flop $load]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $load
          }
        } elseif {[scan_single_input [$load getMaster]]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return NULL
}

# Remove a net that no longer has a reader, with the ties and buffers that
# only drove it.
proc scan_drop_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_TIELOW" || $type eq "CORE_TIEHIGH"} {
      odb::dbInst_destroy $inst
    } elseif {[scan_single_input $master]} {
      set input [[scan_input_iterm $inst] getNet]
      odb::dbInst_destroy $inst
      scan_drop_net $input
    }
  }
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk units in bands of the given height, alternating direction in x.
proc scan_serpentine {units band north} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    lappend keyed [list [expr {$y / $band}] $x $unit]
  }
  if {$north} {
    set keyed [lsort -integer -increasing -index 0 $keyed]
  } else {
    set keyed [lsort -integer -decreasing -index 0 $keyed]
  }
  set order {}
  set eastward 1
  set index 0
  set count [llength $keyed]
  while {$index < $count} {
    set row [lindex $keyed $index 0]
    set members {}
    while {$index < $count && [lindex $keyed $index 0] == $row} {
      lappend members [lindex $keyed $index]
      incr index
    }
    if {$eastward} {
      set members [lsort -integer -increasing -index 1 $members]
    } else {
      set members [lsort -integer -decreasing -index 1 $members]
    }
    foreach member $members {
      lappend order [lindex $member 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc scan_unit_size {unit} {
  return [llength [lindex $unit 2]]
}

# Split units sorted along one axis into parts of balanced flop counts.
proc scan_split {units parts} {
  set total 0
  foreach unit $units {
    incr total [scan_unit_size $unit]
  }
  set result {}
  set current {}
  set done 0
  set part 0
  foreach unit $units {
    lappend current $unit
    incr done [scan_unit_size $unit]
    if {$part < $parts - 1 && $done >= round(double($total) * ($part + 1) / $parts)} {
      lappend result $current
      set current {}
      incr part
    }
  }
  lappend result $current
  while {[llength $result] < $parts} {
    lappend result {}
  }
  return $result
}

# collect scan flops by clock
set domains [dict create]
set first_stages [dict create]
foreach inst [$scan_block getInsts] {
  if {![scan_is_scan_flop $inst]} {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {[llength $root] == 0} {
    error "scan stitch: cannot trace the clock of [$inst getName] to a port"
  }
  lassign $root port inversions
  set edge [expr {([string match SDFL* [[$inst getMaster] getName]] + $inversions) % 2}]
  dict lappend domains $port [list $inst $edge]
  set mark [odb::dbIntProperty_find $inst scan_sync_first]
  if {$mark ne "NULL" && $mark ne ""} {
    dict set first_stages $inst 1
  }
}

# pair the counts with clocks
set clock_names $::scan_clock_nets
if {[llength $clock_names] == 0} {
  set clock_names [dict keys $domains]
}
if {[llength $clock_names] != [llength $::scan_chains]} {
  error "scan stitch: chain counts {$::scan_chains} do not match the clocks {$clock_names}"
}
foreach port [dict keys $domains] {
  if {[lsearch -exact $clock_names $port] < 0} {
    error "scan stitch: [llength [dict get $domains $port]] scan flops on clock $port, which has no chains"
  }
}

set site_height [[lindex [$scan_block getRows] 0] getSite]
set band [expr {2 * [$site_height getHeight]}]
set report [open $::scan_report w]
puts $report "# chain index, ports, clock, length and inversions from scan_in to scan_out, then its flops from scan_in"
set chain_index 0
set total_wire 0

foreach port $clock_names chains $::scan_chains {
  if {![dict exists $domains $port]} {
    error "scan stitch: clock $port has no scan flops"
  }
  set flops [dict get $domains $port]
  set edges [lsort -unique [lmap flop $flops {lindex $flop 1}]]
  if {[llength $edges] > 1} {
    error "scan stitch: clock $port has flops on both edges, which one chain cannot shift"
  }

  # keep each synchronizer pair together
  set partner_of [dict create]
  set taken [dict create]
  foreach flop $flops {
    set inst [lindex $flop 0]
    if {[dict exists $first_stages $inst]} {
      set partner [scan_sync_partner $inst]
      if {$partner ne "NULL" && ![dict exists $taken $partner] && ![dict exists $first_stages $partner]} {
        dict set partner_of $inst $partner
        dict set taken $partner 1
      }
    }
  }
  set units {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    if {[dict exists $taken $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $partner_of $inst]} {
      lappend members [dict get $partner_of $inst]
    }
    lappend units [concat [scan_center $inst] [list $members]]
  }
  puts "scan stitch: clock $port, [llength $flops] flops, [dict size $partner_of] synchronizer pairs, $chains chains"

  # order by strips, north on the west half and south on the east half
  set strips [scan_split [lsort -integer -index 0 $units] $chains]
  foreach strip $strips {
    set halves [scan_split [lsort -integer -index 0 $strip] 2]
    set order [concat [scan_serpentine [lindex $halves 0] $band 1] [scan_serpentine [lindex $halves 1] $band 0]]
    set chain {}
    foreach unit $order {
      lappend chain {*}[lindex $unit 2]
    }
    set length [llength $chain]
    if {$length == 0} {
      error "scan stitch: chain $chain_index is empty"
    }
    if {$length > $::scan_max_length} {
      error "scan stitch: chain $chain_index has $length flops, over $::scan_max_length"
    }

    # Move an unpaired first stage at the end to the start, since a chain
    # must never end on a synchronizer's first stage.
    if {[dict exists $first_stages [lindex $chain end]]} {
      if {$length < 2} {
        error "scan stitch: chain $chain_index holds only a synchronizer first stage"
      }
      set chain [concat [lrange $chain end end] [lrange $chain 0 end-1]]
    }

    # connect scan_in to the first SI
    set in_term [$scan_block findBTerm "scan_in\[$chain_index\]"]
    set out_term [$scan_block findBTerm "scan_out\[$chain_index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan stitch: no port scan_in\[$chain_index\] or scan_out\[$chain_index\]"
    }
    set previous_net [$in_term getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $scan_block "scan_in\[$chain_index\]"]
      $in_term connect $previous_net
    }
    set previous_xy {}
    set position 0
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        error "scan stitch: SI of [$inst getName] is already connected"
      }
      $si connect $previous_net
      set qn [$inst findITerm QN]
      set previous_net [$qn getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $scan_block "scan_chain_${chain_index}_$position"]
        $qn connect $previous_net
      }
      set xy [scan_center $inst]
      if {[llength $previous_xy] > 0} {
        incr total_wire [expr {abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
      }
      set previous_xy $xy
      incr position
    }

    # Replace the RTL's tie on scan_out with a buffer from the last QN, and
    # remove the tie cells that drove only this port.
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
      $out_term disconnect
      scan_drop_net $old_net
    }
    set out_name "scan_out\[$chain_index\]"
    if {[$scan_block findNet $out_name] ne "NULL"} {
      set out_name "scan_out_net_$chain_index"
    }
    set out_net [odb::dbNet_create $scan_block $out_name]
    $out_term connect $out_net
    set buffer_master [$scan_db findMaster $::scan_out_buffer]
    if {$buffer_master eq "NULL"} {
      error "scan stitch: no master $::scan_out_buffer"
    }
    set buffer [odb::dbInst_create $scan_block $buffer_master "scan_out_buffer_$chain_index"]
    [scan_input_iterm $buffer] connect $previous_net
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $out_net
      }
    }
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED

    # record the chain
    set parity [expr {$length % 2}]
    set edge_name [expr {[lindex $edges 0] ? "fall" : "rise"}]
    puts $report "chain $chain_index scan_in\[$chain_index\] scan_out\[$chain_index\] clock $port edge $edge_name length $length inversions $parity"
    foreach inst $chain {
      puts $report [$inst getName]
    }
    puts $report "end"
    puts "scan stitch: chain $chain_index on $port, $length flops, inversion parity $parity"
    incr chain_index
  }
}
close $report

if {[llength [$scan_block getGlobalConnects]] > 0} {
  global_connect
}
set microns [expr {double([$scan_block getDefUnits])}]
puts [format "scan stitch: %d chains, %.0f um of flop-to-flop distance, order written to %s" $chain_index [expr {$total_wire / $microns}] $::scan_report]
