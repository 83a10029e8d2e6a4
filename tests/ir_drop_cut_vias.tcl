# Top database with a lane's supply vias taken away

source flow/platform.tcl
read_platform_lefs
read_db $::env(CUT_INPUT)
set block [ord::get_db_block]
set inst [$block findInst $::env(CUT_LANE)]
if {$inst eq "NULL"} {
  puts "cut: no instance $::env(CUT_LANE)"
  exit 1
}
set bbox [$inst getBBox]
set dbu [$block getDbUnitsPerMicron]
set strap [expr {[info exists ::env(CUT_STRAP)] ? $::env(CUT_STRAP) : ""}]

foreach net $::env(CUT_NETS) {

  # Find the pin shapes on the lane's highest supply layer
  set layer ""
  set shapes {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      set boxlayer [$box getTechLayer]
      if {$layer eq "" || [$boxlayer getRoutingLevel] > [$layer getRoutingLevel]} {
        set layer $boxlayer
        set shapes {}
      }
      if {$boxlayer eq $layer} {
        set rect [$box getBox]
        [$inst getTransform] apply $rect
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }

  # Pick the whole lane or one strap, counted from the bottom
  lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] x0 y0 x1 y1
  if {$strap ne ""} {
    set rows [lsort -unique -integer [lmap shape $shapes {lindex $shape 1}]]
    if {$strap >= [llength $rows]} {
      puts "cut: $net has only [llength $rows] straps"
      exit 1
    }
    set y0 [lindex $rows $strap]
    set y1 $y0
    foreach shape $shapes {
      if {[lindex $shape 1] == $y0} {
        set y1 [expr {max($y1, [lindex $shape 3])}]
      }
    }
  }

  # Remove the vias landing there from the layer above
  set removed 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[$via getBottomLayer] ne $layer} {
        continue
      }
      lassign [$box getViaXY] x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts [format "cut: %d %s vias of %s removed over %s between y %.3f and %.3f um" $removed [$layer getName] $net \
    $::env(CUT_LANE) [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  if {$removed == 0} {
    exit 1
  }
}

write_db $::env(CUT_OUTPUT)
puts "cut: wrote $::env(CUT_OUTPUT)"
