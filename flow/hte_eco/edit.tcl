# Functional ECO: netlist edit and placement

source flow/platform.tcl
source flow/checks.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set start_db $::env(ECO_START)
set level $::env(LEVEL)

read_platform_lefs
read_platform_libs {ss ff}
if {$level eq "hte"} {
  set views $::env(LANE_VIEWS)
  read_lef $views/hte_lane.lef
  read_liberty -corner ss $views/hte_lane_ss.lib
  read_liberty -corner ff $views/hte_lane_ff.lib
}
read_db $start_db
set_platform_rc
source flow/$level/settings.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
source $results/eco_cones.tcl

# Escape a synthesized name as the database holds it
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# A register is found by its name without the suffix that synthesis gives its kind of flop, since a changed
# register can come out of synthesis as another kind (an enable taken into its data cone, for example).
proc base_name {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} base
  return $base
}

set register_names [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict set register_names [base_name [string map {\\ {}} [$inst getName]]] $inst
  }
}

proc find_inst {name} {
  global block register_names
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL" && [dict exists $register_names [base_name $name]]} {
    set inst [dict get $register_names [base_name $name]]
  }
  if {$inst eq "NULL"} {
    fail "eco: no instance $name in the released database"
  }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "eco: [$inst getName]/$pin drives no net"
  }
  return $net
}

# Record the released placement
# Every cell of the start stays where it is. The fillers alone go, and come back after the edit.
remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $released] cells in the released $level without its fillers"

# Create the new nets
set new_nets [dict create]
proc new_net {name} {
  global block new_nets
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block "eco_net_[string map {[ _ ] _} $name]"]
    if {$net eq "NULL"} {
      fail "eco: can't create the net of $name"
    }
    dict set new_nets $name $net
  }
  dict get $new_nets $name
}

# Resolve a reference of the edit to a net of the database
# A register's reference is its inverted output QN, as in synthesis: the scan flops keep that polarity. An old
# net is one of the released layout that carries the same function as the synthesized net it stands for.
proc resolve {kind name} {
  global block
  switch $kind {
    new {
      return [new_net $name]
    }
    register {
      return [output_net [find_inst $name] QN]
    }
    old {
      set net [$block findNet [db_name $name]]
      if {$net eq "NULL"} {
        fail "eco: no net $name in the released database"
      }
      return $net
    }
    port {
      set term [$block findBTerm $name]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        fail "eco: no port $name with a net in the released database"
      }
      set net [$term getNet]
      if {![$net isDoNotTouch]} {
        return $net
      }
      # A held port net is joined behind its first buffer, which carries the same value.
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          return [output_net $inst Y]
        }
      }
      fail "eco: the port net $name is held and has no buffer to join behind"
    }
    default {
      fail "eco: a cone reaches $kind $name, which the edit can't join"
    }
  }
}

# Create the new registers as scan flops
# Synthesis maps every register to DFFHQN, whose scan twin SDFH has the same drive and output.
set new_registers {}
set changed_registers {}
foreach entry $eco_registers {
  lassign $entry name kind master data output
  if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
    fail "eco: register $name is a $master, which has no scan twin"
  }
  if {$kind eq "new"} {
    if {[$block findInst [db_name $name]] ne "NULL" || [dict exists $register_names [base_name $name]]} {
      fail "eco: the new register $name is in the released database already"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] [db_name $name]]
    [$inst findITerm QN] connect [new_net $output]
    lappend new_registers $inst
  } else {
    set inst [find_inst $name]
    lappend changed_registers $inst
  }
}
puts "eco: [llength $new_registers] new registers, [llength $changed_registers] changed registers"

# Create the cone cells
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    fail "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master "eco_[string trim $name _]"]
  if {$inst eq "NULL"} {
    fail "eco: can't create the cell of $name"
  }
  foreach pin $pins {
    lassign $pin pin_name kind what
    [$inst findITerm $pin_name] connect [resolve $kind $what]
  }
  lappend new_cells $inst
}
puts "eco: [llength $new_cells] cone cells created"

# Join the data inputs
# The old data net of each changed register is kept aside for the sweep below.
set old_data {}
foreach entry $eco_registers {
  lassign $entry name kind master data output
  set inst [find_inst $name]
  set iterm [$inst findITerm D]
  if {$kind ne "new"} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend old_data $old
      $iterm disconnect
    }
  }
  $iterm connect [resolve {*}$data]
}

# Sweep the logic that the changed registers no longer read
# A cell goes once none of its outputs has a reader. Registers, clock cells, macros and ports stay. Nets are
# followed by name, because a swept net is destroyed.
set removed {}
set touched {}
set todo [lmap net $old_data {$net getName}]
while {[llength $todo] > 0} {
  set todo [lassign $todo name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set readers 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$readers > 0} {
    lappend touched $name
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [[$driver getMaster] getName]
  if {[[$driver getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
    lappend touched $name
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne $name} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          set live 1
        }
      }
    }
  }
  if {$live} {
    lappend touched $name
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$driver getName] $master]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend todo {*}$inputs
}
set channel [open $reports/eco_removed.txt w]
puts $channel "# released cells that the edit removed, with their masters"
foreach entry [lsort -index 0 $removed] {
  puts $channel [join $entry " "]
}
close $channel
puts "eco: [llength $removed] released cells swept"

# Put each new leaf net's readers behind a buffer of their own
# An old register output that the new cones read gets one new load, so the old paths from it keep their load.
set leaf_buffers {}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set new_set [dict create]
foreach inst [concat $new_cells $new_registers] {
  dict set new_set [$inst getName] 1
}
set leaf_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match eco_net_* [$net getName]]} {
      dict lappend leaf_nets [$net getName] $iterm
    }
  }
}
dict for {name iterms} $leaf_nets {
  if {[llength $iterms] < 4} {
    lappend touched $name
    continue
  }
  set net [$block findNet $name]
  set buffer [odb::dbInst_create $block $buffer_master "eco_leaf_[llength $leaf_buffers]"]
  set branch [odb::dbNet_create $block "eco_leaf_[llength $leaf_buffers]_net"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  lappend leaf_buffers $buffer
  lappend new_cells $buffer
  dict set new_set [$buffer getName] 1
  lappend touched $name
}
puts "eco: [dict size $leaf_nets] old nets read by the new cones, [llength $leaf_buffers] of them through a buffer of their own"

# Find where each new cell should stand
# Old cells hold their places. Each new cell goes to the mean of the cells it shares nets with, found by
# repeated averaging, which settles the cones between the registers that they join.
set movable [concat $new_cells $new_registers]
set neighbours [dict create]
set fixed_x {}
set fixed_y {}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
foreach inst $movable {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $new_set [$other_inst getName]]} {
        lappend list [list new [$other_inst getName]]
      } elseif {[string match eco_net_* [$net getName]] || [$other isOutputSignal]} {
        lassign [centre $other_inst] x y
        lappend list [list fixed $x $y]
        lappend fixed_x $x
        lappend fixed_y $y
      }
    }
  }
  dict set neighbours [$inst getName] $list
}
# At the top the new cells stay 2 um inside the west block's edge.
if {$level eq "hte"} {
  set west_limit [expr {[tcl::mathfunc::min {*}[lmap inst [macro_insts] {[$inst getBBox] xMin}]] - 2.0 * $units}]
} else {
  set west_limit [[$block getDieArea] xMax]
}
set mean_x [expr {min([tcl::mathop::+ {*}$fixed_x] / [llength $fixed_x], $west_limit)}]
set mean_y [expr {[tcl::mathop::+ {*}$fixed_y] / [llength $fixed_y]}]
set position [dict create]
foreach inst $movable {
  dict set position [$inst getName] [list $mean_x $mean_y]
}
for {set round 0} {$round < 60} {incr round} {
  set next [dict create]
  dict for {name list} $neighbours {
    if {[llength $list] == 0} {
      dict set next $name [dict get $position $name]
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $list {
      if {[lindex $entry 0] eq "new"} {
        lassign [dict get $position [lindex $entry 1]] x y
      } else {
        lassign [lrange $entry 1 2] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    dict set next $name [list [expr {min($sum_x / [llength $list], $west_limit)}] [expr {$sum_y / [llength $list]}]]
  }
  set position $next
}
foreach inst $movable {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Trace a clock pin back to its port through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set terms [$net getBTerms]
    if {[llength $terms] > 0} {
      return [[lindex $terms 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the clock leaves that the new registers may hang on
proc leaf_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "eco: the clock net of [$inst getName] has no driver"
}
proc leaf_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# A leaf behind a clock gate is passed over: the new registers take their enables in their data inputs.
proc behind_gate {leaf} {
  set net [[$leaf findITerm A] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}

set leaves [dict create]
foreach inst $changed_registers {
  set leaf [leaf_driver $inst]
  if {[regexp {^BUF} [[$leaf getMaster] getName]] && ![behind_gate $leaf]} {
    dict set leaves [$leaf getName] $leaf
  }
}

# Take the leaves from branches with margin where the level gives the branches' margins
# At the top, two new leaves on the branch above u_learn.reply_address[29] and the new wire that reached them
# delayed that register's clock by 5.5 ps at FF (top-eco12-6), and the reply key's input paths have no hold
# to spare. Only branches whose registers keep 15 ps of capture hold at FF and 100 ps of launch setup at SS
# then take the new leaves.
if {[info exists ::env(ECO_CLOCK_MARGINS)]} {
  set roomy [dict create]
  set channel [open $::env(ECO_CLOCK_MARGINS)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+) \d+ (\S+) (\S+)$} $line -> branch hold setup] && $hold >= 15.0 && $setup >= 100.0} {
      dict set roomy $branch 1
    }
  }
  close $channel
  set root [clock_root [[lindex [dict values $leaves] 0] findITerm A]]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [dict exists $new_set [$inst getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      continue
    }
    set leaf [leaf_driver $inst]
    if {![regexp {^BUF} [[$leaf getMaster] getName]] || [dict exists $leaves [$leaf getName]]} {
      continue
    }
    set branch [[$leaf findITerm A] getNet]
    if {$branch ne "NULL" && [dict exists $roomy [$branch getName]] && ![behind_gate $leaf]
        && [clock_root [$leaf findITerm A]] eq $root} {
      dict set leaves [$leaf getName] $leaf
    }
  }
  puts "eco: [dict size $roomy] clock branches with margin, [dict size $leaves] leaves on them"
}
if {[dict size $leaves] == 0} {
  fail "eco: no clock leaf buffer to hang the new registers on"
}
# Split the new registers into groups by place
# A group is cut in two across its longer side, at its median register, until it holds at most 16 registers
# and, at the top, its bounding box spans at most 40 um of width and height together, so that its leaf drives
# a short net as the tree's own leaves do. Groups taken 16 at a time in order along x spanned up to 99 um of
# the west block's height, with up to 121 um of leaf wire and 65.7 ps of clock slew at TT. The lane's two new
# registers share one leaf.
set group_size 16
set group_span [expr {$level eq "hte" ? 40.0 * $units : 1e18}]
proc by_axis {axis where a b} {
  set pa [lindex [dict get $where [$a getName]] $axis]
  set pb [lindex [dict get $where [$b getName]] $axis]
  if {$pa != $pb} {
    return [expr {$pa < $pb ? -1 : 1}]
  }
  return [string compare [$a getName] [$b getName]]
}
proc place_groups {registers where} {
  global group_size group_span
  set xs [lmap inst $registers {lindex [dict get $where [$inst getName]] 0}]
  set ys [lmap inst $registers {lindex [dict get $where [$inst getName]] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $registers] == 1 || ([llength $registers] <= $group_size && $width + $height <= $group_span)} {
    return [list [lsort -command [list by_axis 0 $where] $registers]]
  }
  set sorted [lsort -command [list by_axis [expr {$width >= $height ? 0 : 1}] $where] $registers]
  set half [expr {[llength $sorted] / 2}]
  concat [place_groups [lrange $sorted 0 [expr {$half - 1}]] $where] [place_groups [lrange $sorted $half end] $where]
}

# Give each group a leaf of the clock tree's kind
# The leaf is of the same cell as the nearest leaf that clocks the changed registers and stands at its group's
# centre. At the lane it hangs on that leaf's own input net, so the new registers see the depth, cell and wire
# of the leaves around them; at the top it hangs on the new registers' own branch (below).
proc hang_on_leaves {groups where {branch_net ""}} {
  global block leaves clock_leaves touched
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $group {
      lassign [dict get $where [$inst getName]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set nearest ""
    set best 1e18
    dict for {name leaf} $leaves {
      lassign [centre $leaf] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    set index [llength $clock_leaves]
    set leaf [odb::dbInst_create $block [$nearest getMaster] "eco_clock_leaf_$index"]
    set leaf_net [odb::dbNet_create $block "eco_clock_leaf_${index}_net"]
    $leaf_net setSigType CLOCK
    if {$branch_net eq ""} {
      [$leaf findITerm A] connect [[$nearest findITerm A] getNet]
      lappend touched [[[$nearest findITerm A] getNet] getName]
    } else {
      [$leaf findITerm A] connect $branch_net
    }
    [$leaf findITerm Y] connect $leaf_net
    foreach inst $group {
      [$inst findITerm CLK] connect $leaf_net
    }
    $leaf setLocation [expr {int($x)}] [expr {int($y)}]
    $leaf setPlacementStatus PLACED
    lappend clock_leaves $leaf
    puts [format "eco: clock leaf %d (%s, as %s) on %s drives %d new registers" $index [[$nearest getMaster] getName] \
      [$nearest getName] [[[$leaf findITerm A] getNet] getName] [llength $group]]
  }
}

# Give each group its scan enable
# A buffer on the scan enable net of the nearest old scan flop feeds the group's SE pins.
proc feed_scan_enables {} {
  global block clock_leaves changed_registers buffer_master enable_buffers touched
  set index [llength $enable_buffers]
  foreach leaf [lrange $clock_leaves $index end] {
    set loads {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    lassign [centre $leaf] x y
    set nearest ""
    set best 1e18
    foreach inst $changed_registers {
      lassign [centre $inst] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $inst
      }
    }
    set enable_net [[$nearest findITerm SE] getNet]
    set buffer [odb::dbInst_create $block $buffer_master "eco_scan_enable_$index"]
    set branch [odb::dbNet_create $block "eco_scan_enable_${index}_net"]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $branch
    foreach inst $loads {
      [$inst findITerm SE] connect $branch
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend enable_buffers $buffer
    lappend touched [$enable_net getName]
    incr index
  }
}

# Hang the new registers on leaves where their cones put them
# The lane's two new registers keep this leaf. The top's are grouped again after the placer has spread them,
# below. For the spread they hang 16 at a time in order along x beside the nearest leaf: spread without these
# nets, the new cells' wires passed closer to the reply key's input wires, and after routing rpl_key[31]
# kept -5.1 ps of setup at SS against +1.7 ps with them.
set clock_leaves {}
set enable_buffers {}
if {$level ne "hte"} {
  hang_on_leaves [place_groups $new_registers $position] $position
} else {
  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::position [$a getName]] 0] < [lindex [dict get $::position [$b getName]] 0] ? -1 : 1}
  }}} $new_registers]
  set groups {}
  for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
    lappend groups [lrange $ordered $first [expr {$first + $group_size - 1}]]
  }
  hang_on_leaves $groups $position
}
feed_scan_enables

# Join the new registers to the scan chain that ends nearest them
# The chain's last flop feeds the new registers in order of distance, and the last of them takes the chain's
# way to its scan_out port. Chains that come out of a lane are passed over.
proc chain_tail {chain} {
  global block
  set term [$block findBTerm "scan_out\[$chain\]"]
  set net [$term getNet]
  set reader ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      fail "eco: scan_out\[$chain\] has no driving flop"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list $inst $net $reader]
    }
    set reader [$inst findITerm A]
    if {$reader eq "NULL"} {
      return {}
    }
    set net [$reader getNet]
  }
}

set sum_x 0.0
set sum_y 0.0
foreach inst $new_registers {
  lassign [dict get $position [$inst getName]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set new_x [expr {$sum_x / [llength $new_registers]}]
set new_y [expr {$sum_y / [llength $new_registers]}]
set chain ""
set best 1e18
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set tail [chain_tail $index]
  if {[llength $tail] == 0} {
    continue
  }
  lassign $tail last
  if {[clock_root [$last findITerm CLK]] ne "clk"} {
    continue
  }
  lassign [centre $last] x y
  set distance [expr {abs($x - $new_x) + abs($y - $new_y)}]
  if {$distance < $best} {
    set best $distance
    set chain $index
  }
}
if {$chain eq ""} {
  fail "eco: no scan chain of clk ends at a flop"
}
lassign [chain_tail $chain] last last_net reader
if {$reader eq ""} {
  fail "eco: scan chain $chain reaches scan_out\[$chain\] with no buffer to splice before"
}
set remaining $new_registers
set order {}
lassign [centre $last] x y
while {[llength $remaining] > 0} {
  set best 1e18
  set pick 0
  for {set i 0} {$i < [llength $remaining]} {incr i} {
    lassign [dict get $position [[lindex $remaining $i] getName]] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set pick $i
    }
  }
  set inst [lindex $remaining $pick]
  set remaining [lreplace $remaining $pick $pick]
  lappend order $inst
  lassign [dict get $position [$inst getName]] x y
}
$reader disconnect
set previous $last_net
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
$reader connect $previous
lappend touched [$last_net getName]
puts "eco: [llength $order] new registers joined to scan chain $chain after [$last getName]"

# Spread the top's new cells, then legalize the new cells alone
# Every cell of the start is locked while the new cells move, and set back after. Left at the mean places of
# their neighbours, 7,700 new cells of the top's picks asked for three times the tracks there, and the
# router stopped with a million violations; spread by the placer inside the west block, global routing
# left one track over. The lane's 60 new cells route clean where they stand, while spread over its outline
# they took 300 more cells of repair and the router left 17,000 violations after seven passes.
set all_new [concat $new_cells $new_registers $clock_leaves $enable_buffers]
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
if {$level eq "hte"} {
  set die [$block getDieArea]
  set region [odb::dbRegion_create $block eco_fence]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$die xMin] [$die yMin] [expr {int($west_limit)}] [$die yMax]
  set group [odb::dbGroup_create $region eco_fence]
  foreach inst $all_new {
    $group addInst $inst
  }
  global_placement -skip_initial_place -density 0.6 -routability_driven
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    $inst setPlacementStatus [lindex [dict get $released $name] 0]
  }
}

# Hang the top's new registers on leaves where the placer put them
# The spread's leaves and scan enable buffers give way to new ones, which go to their groups' centres and
# are legalized there.
if {$level eq "hte"} {
  foreach inst [concat $clock_leaves $enable_buffers] {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }
  set clock_leaves {}
  set enable_buffers {}
  set placed [dict create]
  foreach inst $new_registers {
    dict set placed [$inst getName] [centre $inst]
  }
  set groups [place_groups $new_registers $placed]

  # Give the top's new leaves a branch of their own
  # The branch buffer is of the same cell as the branch above the leaf nearest the new registers, and stands
  # at the new registers' centre, so the released branch nets keep their loads. Its input is the nearest net
  # of the ungated tree that feeds the clock gates: a buffer's output whose loads are clock gates or buffers
  # that drive only clock gates. From there one branch and one leaf clock the new registers near the mean
  # arrival, and the tap's tree, which clocks the reply inputs' registers, keeps its loads. On the released
  # branch beside clkbuf_leaf_61 the new leaves took that net to 353 um and clocked the new registers up to
  # 92 ps after the mean; on the tap's own first net the branch buffer's 4 fF delayed every branch of the tap
  # by 5.5 ps at FF, and flat timing read the reply inputs' hold at FF at -4.2 ps.
  set sum_x 0.0
  set sum_y 0.0
  dict for {name point} $placed {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set x [expr {$sum_x / [dict size $placed]}]
  set y [expr {$sum_y / [dict size $placed]}]
  set nearest ""
  set best 1e18
  dict for {name leaf} $leaves {
    lassign [centre $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set above [leaf_driver_of [[$nearest findITerm A] getNet]]
  if {$above eq "" || ![regexp {^BUF} [[$above getMaster] getName]]} {
    fail "eco: the branch above [$nearest getName] has no buffer to copy"
  }
  proc feeds_gates_only {net} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr loads
        continue
      }
      if {![regexp {^BUF} $master]} {
        return 0
      }
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out eq "NULL"} {
        return 0
      }
      foreach other [$out getITerms] {
        if {[$other isInputSignal] && !([string match ICG* [[[$other getInst] getMaster] getName]]
            && [[$other getMTerm] getName] eq "CLK")} {
          return 0
        }
      }
      incr loads
    }
    return [expr {$loads > 0}]
  }
  set parent_net ""
  set best 1e18
  foreach net [$block getNets] {
    set driver [leaf_driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || ![feeds_gates_only $net]
        || [[$driver findITerm A] getNet] eq "NULL"} {
      continue
    }
    # a buffer whose input traces back to a dead end is no clock net
    if {[catch {clock_root [$driver findITerm A]} root] || $root ne "clk"} {
      continue
    }
    lassign [centre $driver] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set parent_net $net
    }
  }
  if {$parent_net eq ""} {
    fail "eco: no net of the ungated clock tree feeds the clock gates"
  }
  set branch [odb::dbInst_create $block [$above getMaster] eco_clock_branch]
  set branch_net [odb::dbNet_create $block eco_clock_branch_net]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $parent_net
  [$branch findITerm Y] connect $branch_net
  $branch setLocation [expr {int($x)}] [expr {int($y)}]
  $branch setPlacementStatus PLACED
  lappend touched [$parent_net getName]
  puts [format "eco: clock branch (%s, as %s) on %s, %.1f um from the new registers' centre" [[$above getMaster] getName] \
    [$above getName] [$parent_net getName] [expr {$best / $units}]]
  hang_on_leaves $groups $placed $branch_net
  feed_scan_enables
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
      $inst setPlacementStatus [lindex [dict get $released $name] 0]
    }
  }
  set all_new [concat $new_cells $new_registers $clock_leaves $enable_buffers [list $branch]]
}
check_placement -verbose

# Check that the new cells stay in the west block, or at the lane inside its outline
set west_edge [expr {$west_limit + ($level eq "hte" ? 2.0 * $units : 0)}]
set east_most 0
set outside 0
foreach inst $all_new {
  set east_most [expr {max($east_most, [[$inst getBBox] xMax])}]
  if {[[$inst getBBox] xMax] > $west_edge} {
    incr outside
    lassign [dict get $position [$inst getName]] want_x want_y
    lassign [$inst getLocation] x y
    puts [format "eco: %s at (%.1f, %.1f) um, wanted (%.1f, %.1f)" [$inst getName] [expr {double($x) / $units}] \
      [expr {double($y) / $units}] [expr {$want_x / $units}] [expr {$want_y / $units}]]
  }
}
puts [format "eco: new cells reach x = %.2f um, the limit is %.2f um" [expr {double($east_most) / $units}] [expr {double($west_edge) / $units}]]
if {$east_most > $west_edge} {
  fail "eco: $outside new cells stand east of the west block"
}


# Repair the new nets' slew and load before routing
# Every released cell and every net that no new cell is on is held, so repair can only size and buffer the
# new cells.
set ::clock_tree_built 1
read_constraints constraints/${level}_func.sdc {STA-1122 STA-9735}
set_propagated_clock [all_clocks]
set_platform_dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement
set held_nets {}
set held_cells {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set new 0
  foreach iterm [$net getITerms] {
    if {![dict exists $released [[$iterm getInst] getName]]} {
      set new 1
      break
    }
  }
  if {!$new} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
puts "eco: [llength $held_nets] nets and [llength $held_cells] cells held for repair"

# Size each new leaf to its group
# A leaf whose registers see more than 55 ps of clock slew at SS, the tree builder's bound on a register's
# clock slew, takes the next larger of the tree's buffer cells.
set leaf_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
proc leaf_slew {leaf} {
  set worst 0.0
  set net [get_nets [[[$leaf findITerm Y] getNet] getName]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
foreach leaf $clock_leaves {
  set name [$leaf getName]
  while {1} {
    set slew [leaf_slew $leaf]
    set master [[$leaf getMaster] getName]
    set next [lsearch -exact $leaf_cells $master]
    if {$slew <= 55.0 || $next < 0 || $next == [llength $leaf_cells] - 1} {
      break
    }
    replace_cell [get_cells [db_name $name]] [get_lib_cells [lindex $leaf_cells [expr {$next + 1}]]]
    estimate_parasitics -placement
  }
  puts [format "eco: clock leaf %s (%s), clock slew %.1f ps at SS at its registers" $name $master $slew]
}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
repair_design
puts [format "eco: after slew repair, setup WNS %.1f ps, TNS %.1f ps at SS" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]

# Repair setup on the new cells
# The cones come from synthesis unrepaired, and at the top the timers' decrement and the scaled start value
# missed the period by about 200 ps at placement until they were sized and restructured.
weigh_timing_against_area 10
repair_timing -setup -setup_margin 10
puts [format "eco: after setup repair, setup WNS %.1f ps, TNS %.1f ps at SS" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    $inst setPlacementStatus [lindex [dict get $released $name] 0]
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
# Check that no released cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    lassign [dict get $released $name] status x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
}
if {$moved > 0} {
  fail "eco: $moved released cells moved"
}
puts "eco: [llength $all_new] new cells placed and repaired, no released cell moved"

estimate_parasitics -placement
puts [format "eco: before routing, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

# Write the lists for the later stages
set channel [open $results/eco_lists.tcl w]
set live_touched {}
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    lappend live_touched $name
  }
}
puts $channel "set eco_touched_nets {$live_touched}"
puts $channel "set eco_scan_chain $chain"
close $channel

set channel [open $results/eco_released.txt w]
foreach name [lsort [dict keys $released]] {
  if {[$block findInst $name] ne "NULL"} {
    puts $channel [list $name {*}[dict get $released $name]]
  }
}
close $channel

# Save
# The netlist goes to the equivalence check with the synthesized one before routing.
write_verilog $results/7_1_edit.v
write_db $results/7_1_edit.odb
puts "eco: saved $results/7_1_edit.odb"
