# Supply electromigration

set failures 0

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Return the buckets of a box on a square grid of tiles.
proc tiles {x1 y1 x2 y2} {
  set size $::tile
  set keys {}
  for {set i [expr {$x1 / $size}]} {$i <= $x2 / $size} {incr i} {
    for {set j [expr {$y1 / $size}]} {$j <= $y2 / $size} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}

# Return the first via of the array that a via belongs to.
proc root {index} {
  while {$::parent($index) != $index} {
    set index $::parent($index)
  }
  return $index
}

# Keep the worst value of each layer against its limit.
proc judge {layer value unit x y} {
  if {![dict exists $::limits $layer]} {
    error "the technology LEF gives no DC current limit for $layer"
  }
  set ratio [expr {$value / ($::limit_fraction * [dict get $::limits $layer])}]
  if {![dict exists $::worst $layer] || [lindex [dict get $::worst $layer] 0] < $ratio} {
    dict set ::worst $layer [list $ratio $value $unit $x $y]
  }
}

if {[catch {
  set odb [setting EM_ODB]
  set current_files [glob -nocomplain {*}[setting EM_CURRENTS]]
  set tech_lef [setting EM_TECH_LEF]
  set power_scale [setting EM_POWER_SCALE]
  set limit_fraction [setting EM_LIMIT_FRACTION]
  if {[llength $current_files] == 0} {
    error "no current files match $::env(EM_CURRENTS)"
  }

  # Read the DC current limit of every layer from the technology LEF. The kit's process
  # specification gives the cut layers' figures per via, not per um2 as LEF would have it.
  set limits [dict create]
  set layer ""
  set channel [open $tech_lef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
      dict set limits $layer $value
    }
  }
  close $channel
  puts "check_supply_em: DC limits from [file tail $tech_lef]: $limits"

  puts "check_supply_em: reading $odb"
  read_db $odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set ::tile [expr {50 * $dbu}]

  # Require a current file for every supply that has a grid
  set judged [lmap file $current_files {lindex [split [file tail $file] .] 0}]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] > 0 && [$net getName] ni $judged} {
      error "no current file for supply net [$net getName] among $::env(EM_CURRENTS)"
    }
  }

  foreach file $current_files {
    set net_name [lindex [split [file tail $file] .] 0]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no supply net $net_name for [file tail $file]"
    }

    # Index the net's wires by layer and its vias by cut layer, with their cut counts.
    array unset wires
    array unset vias
    array unset parent
    set via_boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set cuts 0
          set cut_layer ""
          foreach shape [$via getBoxes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
              incr cuts
              set cut_layer [$layer getName]
            }
          }
          set index [llength $via_boxes]
          lappend via_boxes [list $cut_layer {*}$corners $cuts]
          set parent($index) $index
          foreach key [tiles {*}$corners] {
            lappend vias($cut_layer,$key) $index
            lappend wires([[$via getBottomLayer] getName],$key) $corners
            lappend wires([[$via getTopLayer] getName],$key) $corners
          }
        } else {
          set layer [[$box getTechLayer] getName]
          foreach key [tiles {*}$corners] {
            lappend wires($layer,$key) $corners
          }
        }
      }
    }

    # Join vias of one cut layer that lie within 2 um of each other into one array, whose
    # cuts share its current; the IR model joins such an array by a few resistors only.
    set reach [expr {2 * $dbu}]
    foreach name [array names vias] {
      set members $vias($name)
      foreach first $members {
        lassign [lindex $via_boxes $first] layer ax1 ay1 ax2 ay2
        foreach second $members {
          if {$second <= $first} continue
          lassign [lindex $via_boxes $second] layer bx1 by1 bx2 by2
          if {$bx1 <= $ax2 + $reach && $bx2 >= $ax1 - $reach && $by1 <= $ay2 + $reach && $by2 >= $ay1 - $reach} {
            set parent([root $first]) [root $second]
          }
        }
      }
    }
    array unset array_cuts
    array unset array_outline
    foreach index [array names parent] {
      set top [root $index]
      lassign [lindex $via_boxes $index] layer x1 y1 x2 y2 cuts
      if {![info exists array_cuts($top)]} {
        set array_cuts($top) 0
        set array_outline($top) [list $x1 $y1 $x2 $y2]
      }
      incr array_cuts($top) $cuts
      lassign $array_outline($top) ox1 oy1 ox2 oy2
      set array_outline($top) [list [expr {min($ox1, $x1)}] [expr {min($oy1, $y1)}] [expr {max($ox2, $x2)}] [expr {max($oy2, $y2)}]]
    }
    puts "check_supply_em: $net_name: [llength $via_boxes] vias in [array size array_cuts] arrays"

    # Index the cells and macros by the layers of their own supply pins, where the IR
    # model joins each pin to the grid.
    array unset pins
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![info exists pin_layers($master)]} {
        set pin_layers($master) {}
        foreach term [$master getMTerms] {
          if {[$term getSigType] in {POWER GROUND}} {
            foreach pin [$term getMPins] {
              foreach shape [$pin getGeometry] {
                if {[$shape getTechLayer] ne "NULL"} {
                  lappend pin_layers($master) [[$shape getTechLayer] getName]
                }
              }
            }
          }
        }
        set pin_layers($master) [lsort -unique $pin_layers($master)]
      }
      set box [$inst getBBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach layer $pin_layers($master) {
        foreach key [tiles {*}$corners] {
          lappend pins($layer,$key) $corners
        }
      }
    }

    # Judge every segment of the current file.
    set channel [open $file]
    gets $channel header
    if {![string match "Node0 Layer,*Current" $header]} {
      error "[file tail $file] does not start with the current file's header"
    }
    set ::worst [dict create]
    array unset array_current
    set segments 0
    set unmatched 0
    set pin_segments 0
    set pin_current 0.0
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amperes
      if {![string is double -strict $amperes]} {
        error "unreadable line in [file tail $file]: $line"
      }
      incr segments
      set milliamperes [expr {abs($amperes) * 1000.0 * $power_scale}]
      set ux0 [expr {round($x0 * $dbu)}]
      set uy0 [expr {round($y0 * $dbu)}]
      set ux1 [expr {round($x1 * $dbu)}]
      set uy1 [expr {round($y1 * $dbu)}]
      set key0 "[expr {$ux0 / $::tile}],[expr {$uy0 / $::tile}]"
      set key1 "[expr {$ux1 / $::tile}],[expr {$uy1 / $::tile}]"

      if {$layer0 ne $layer1} {
        set lower [$tech findLayer $layer0]
        set upper [$tech findLayer $layer1]
        if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
          set lower $upper
        }
        set limit_layer [[$lower getUpperLayer] getName]
        # Sum the current of every resistor with an end on a via array.
        set array ""
        foreach {x y key} [list $ux0 $uy0 $key0 $ux1 $uy1 $key1] {
          if {$array ne "" || ![info exists vias($limit_layer,$key)]} continue
          foreach index $vias($limit_layer,$key) {
            lassign [lindex $via_boxes $index] layer bx1 by1 bx2 by2
            if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
              set array [root $index]
              break
            }
          }
        }
        if {$array ne ""} {
          if {![info exists array_current($array)]} {
            set array_current($array) 0.0
          }
          set array_current($array) [expr {$array_current($array) + $milliamperes}]
          continue
        }
        incr unmatched
        set value $milliamperes
        set unit "mA a cut"
      } else {
        # Divide a wire's current by the width of the widest shape that holds it.
        set limit_layer $layer0
        set width 0
        if {[info exists wires($layer0,$key0)]} {
          foreach candidate $wires($layer0,$key0) {
            lassign $candidate bx1 by1 bx2 by2
            if {min($ux0, $ux1) >= $bx1 && max($ux0, $ux1) <= $bx2 && min($uy0, $uy1) >= $by1 && max($uy0, $uy1) <= $by2} {
              if {$uy0 == $uy1 && $ux0 != $ux1} {
                set across [expr {$by2 - $by1}]
              } elseif {$ux0 == $ux1 && $uy0 != $uy1} {
                set across [expr {$bx2 - $bx1}]
              } else {
                set across [expr {min($bx2 - $bx1, $by2 - $by1)}]
              }
              set width [expr {max($width, $across)}]
            }
          }
        }

        # A segment off the grid that ends in a cell or macro joins that instance's own
        # supply pin, which is the cell's layout and not a strap, so it is counted apart.
        if {$width == 0} {
          set in_pin 0
          foreach {x y key} [list $ux0 $uy0 $key0 $ux1 $uy1 $key1] {
            if {![info exists pins($layer0,$key)]} continue
            foreach candidate $pins($layer0,$key) {
              lassign $candidate bx1 by1 bx2 by2
              if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
                set in_pin 1
                break
              }
            }
          }
          if {$in_pin} {
            incr pin_segments
            set pin_current [expr {max($pin_current, $milliamperes)}]
            continue
          }
        }

        # Judge any other segment at the layer's minimum width.
        if {$width == 0} {
          incr unmatched
          set width [[$tech findLayer $layer0] getWidth]
        }
        set value [expr {$milliamperes / ($width / double($dbu))}]
        set unit "mA/um"
      }

      judge $limit_layer $value $unit $x0 $y0
    }
    close $channel
    foreach array [array names array_current] {
      set layer [lindex $via_boxes $array 0]
      lassign $array_outline($array) x1 y1 x2 y2
      judge $layer [expr {$array_current($array) / $array_cuts($array)}] "mA a cut" \
        [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]
    }
    puts "check_supply_em: $net_name: $segments segments from [file tail $file]"
    puts [format "check_supply_em: %s: %d segments join cell or macro pins (up to %.4f mA), not judged" $net_name $pin_segments $pin_current]
    puts "check_supply_em: $net_name: $unmatched segments on no wire or via of the net, judged at the minimum width or one cut"

    # Report each layer's worst segment against its limit.
    foreach layer [lsort [dict keys $::worst]] {
      lassign [dict get $::worst $layer] ratio value unit x y
      set allowed [expr {$limit_fraction * [dict get $limits $layer]}]
      set state [expr {$ratio <= 1.0 ? "PASS" : "FAIL"}]
      puts [format "check_supply_em: %s %s %-9s %8.4f %s at (%.1f, %.1f), limit %.4g, %5.1f%% of it" \
        $state $net_name $layer $value $unit $x $y $allowed [expr {100.0 * $ratio}]]
      if {$ratio > 1.0} {
        incr failures
      }
    }
  }
} message]} {
  puts "check_supply_em: cannot run: $message"
  puts FAIL
  exit 2
}

puts "check_supply_em: currents at $power_scale times the IR run's power, limits at $limit_fraction of the LEF's"
if {$failures > 0} {
  puts "check_supply_em: $failures layers over their limit"
  puts FAIL
  exit 1
}
puts PASS
