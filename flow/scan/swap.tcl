# Scan flop swap

if {![info exists ::scan_enable_port]} {
  set ::scan_enable_port scan_en
}
if {![info exists ::scan_sync_pattern]} {
  set ::scan_sync_pattern {*first_stage*}
}

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# find the enable net
set enable_term [$scan_block findBTerm $::scan_enable_port]
if {$enable_term eq "NULL" || $enable_term eq ""} {
  error "scan swap: the block has no port $::scan_enable_port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $scan_block $::scan_enable_port]
  $enable_term connect $enable_net
}

# Plain flip-flops and their scan twins keep drive strength and output
# polarity. The Q-output flops have no twin, so they stop the swap.
set swapped 0
set kept 0
set marked 0
set unknown {}
set counts [dict create]
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFH|DFFL)QNx([1-3])_(ASAP7_75t_\w+)$} $master_name -> family drive suffix]} {
    set edge [string index $family end]
    set twin_name "SDF${edge}x${drive}_$suffix"
  } elseif {[regexp {^SDF[HL]x[1-4]_ASAP7} $master_name]} {
    set twin_name ""
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
    lappend unknown "[$inst getName] ($master_name)"
    continue
  } else {
    continue
  }

  # replace the instance in place
  if {$twin_name ne ""} {
    set twin [$scan_db findMaster $twin_name]
    if {$twin eq "NULL" || $twin eq ""} {
      error "scan swap: no master $twin_name is loaded for [$inst getName]"
    }
    foreach pin {D SE SI CLK QN} {
      if {[$twin findMTerm $pin] eq "NULL"} {
        error "scan swap: $twin_name has no pin $pin"
      }
    }
    set name [$inst getName]
    set module [$inst getModule]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set pin_nets {}
    foreach pin {D CLK QN} {
      set iterm [$inst findITerm $pin]
      lappend pin_nets $pin [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    if {$module ne "NULL" && $module ne [$scan_block getTopModule]} {
      set inst [odb::dbInst_create $scan_block $twin $name 0 $module]
    } else {
      set inst [odb::dbInst_create $scan_block $twin $name]
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    foreach {pin net} $pin_nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    dict incr counts "$master_name -> $twin_name"
    incr swapped
  } else {
    incr kept
  }

  # connect the scan enable
  set enable_pin [$inst findITerm SE]
  if {[$enable_pin getNet] eq "NULL"} {
    $enable_pin connect $enable_net
  }

  # mark synchronizer first stages for the stitch
  if {[string match $::scan_sync_pattern [$inst getName]]} {
    odb::dbIntProperty_create $inst scan_sync_first 1
    incr marked
  }
}

if {[llength $unknown] > 0} {
  foreach item [lrange $unknown 0 19] {
    puts "scan swap: no scan twin for $item"
  }
  error "scan swap: [llength $unknown] flip-flops have a master without a known scan twin"
}

# connect the new cells' supplies
if {[llength [$scan_block getGlobalConnects]] > 0} {
  global_connect
}

dict for {pair count} $counts {
  puts "scan swap: $count x $pair"
}
puts "scan swap: $swapped flip-flops swapped, $kept already scan flops, $marked synchronizer first stages marked"
