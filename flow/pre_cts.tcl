# SRAM clock pins and the clk_core trunk ahead of the tree builder

# Disconnect the SRAM clock pins
# The tree builder puts the SRAMs on a macro tree of their own, with the clock gates,
# and balances it only coarsely against the register tree. In r13 that left the SRAM
# clock pins 0.655 ns apart after routing. The pins are taken off their clock net here
# and hung on the register tree's leaf level in flow/post_cts.tcl. The hook runs inside
# a proc, so the list is kept in a global variable for the post-tree script.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::sram_clock_pins] != 24} {
  error "pre_cts: [llength $::sram_clock_pins] SRAM clock pins found, 24 expected"
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"

# Build the clk_core trunk in the corridor
# The tree builder places its branch points by geometry alone, and the global router
# takes a branch that it draws across the line-buffer row round the macros: in r25,
# clknet_3_3_0_core_clk_core_regs had 2,152.8 um of route for 540 um of Steiner tree.
# A north-south wire crosses an SRAM row only in the corridor on the core's centre line,
# where the gaps of the rows line up. The trunk runs down that corridor, with a tap
# buffer in each band between rows, and the sinks of each band are moved to its tap.
# The tree builder then finds each tap net behind its buffer and builds it a tree of
# its own, which stays in the band. The taps are balanced in flow/post_cts.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the SRAM rows
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams [list [[$inst getBBox] yMin] $inst]
  }
}
set rows {}
foreach entry [lsort -integer -index 0 $srams] {
  set box [[lindex $entry 1] getBBox]
  set span [list [$box xMin] [$box xMax]]
  if {[llength $rows] > 0 && [$box yMin] < [lindex $rows end 1]} {
    lassign [lindex $rows end] row_bottom row_top spans
    lset rows end [list $row_bottom [expr {max($row_top, [$box yMax])}] [linsert $spans end $span]]
  } else {
    lappend rows [list [$box yMin] [$box yMax] [list $span]]
  }
}

# Find the corridor through every row
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set corridor_left [$core xMin]
set corridor_right [$core xMax]
foreach row $rows {
  foreach span [lindex $row 2] {
    lassign $span left right
    if {$right <= $centre} {
      set corridor_left [expr {max($corridor_left, $right)}]
    } elseif {$left >= $centre} {
      set corridor_right [expr {min($corridor_right, $left)}]
    } else {
      error "pre_cts: an SRAM lies across the core's centre line"
    }
  }
}
set trunk_x [expr {($corridor_left + $corridor_right) / 2}]
puts [format "pre_cts: %d SRAM rows, corridor x %.1f to %.1f um" [llength $rows] \
  [expr {double($corridor_left) / $dbu}] [expr {double($corridor_right) / $dbu}]]

# Find the bands between rows
# A band must hold ten cell rows, so the strip between the north row and the core's
# edge is none.
set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
set least_band [expr {10 * [$tap_master getHeight]}]
set bands {}
set bottom [$core yMin]
foreach row [linsert $rows end [list [$core yMax] [$core yMax] {}]] {
  lassign $row row_bottom row_top
  if {$row_bottom - $bottom >= $least_band} {
    lappend bands [list $bottom $row_bottom]
  }
  set bottom $row_top
}

# Place a tap buffer in each band
# The tap's output net is named apart from the tap itself. A SPEF names an inner node
# of a net as net:index and a pin as instance:pin, and with a net and an instance both
# called clock_trunk_tap1, the timer read the node clock_trunk_tap1:160 as a pin that
# does not exist and dropped the wire behind it (STA-1652, over 1,000 nodes in r27).
set half_width [expr {[$tap_master getWidth] / 2}]
set half_height [expr {[$tap_master getHeight] / 2}]
set taps {}
foreach band $bands {
  lassign $band band_bottom band_top
  set index [llength $taps]
  set tap [odb::dbInst_create $block $tap_master clock_trunk_tap$index]
  $tap setLocation [expr {$trunk_x - $half_width}] [expr {($band_bottom + $band_top) / 2 - $half_height}]
  $tap setPlacementStatus PLACED
  [$tap findITerm X] connect [odb::dbNet_create $block clock_band$index]
  [[$tap findITerm X] getNet] setSigType CLOCK
  lappend taps $tap
}

# Move every sink to the tap of its band
# A sink beside a row goes to the nearer of the bands above and below it. Each SRAM
# is hung later on the tree of the band that its clock pins face.
proc nearest_band {bands y} {
  set nearest 0
  set nearest_distance 1e18
  set index 0
  foreach band $bands {
    lassign $band band_bottom band_top
    set distance [expr {$y < $band_bottom ? $band_bottom - $y : ($y > $band_top ? $y - $band_top : 0)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  return $nearest
}

set pad_net [[$block findBTerm clk_core] getNet]
set clock_net ""
foreach iterm [$pad_net getITerms] {
  set output [[$iterm getInst] findITerm p2c]
  if {$output ne "NULL"} {
    set clock_net [$output getNet]
  }
}
if {$clock_net eq "" || $clock_net eq "NULL"} {
  error "pre_cts: no net behind the clk_core pad"
}
set moved [lrepeat [llength $taps] 0]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set band [nearest_band $bands [lindex [$iterm getAvgXY] 2]]
  $iterm disconnect
  $iterm connect [[[lindex $taps $band] findITerm X] getNet]
  lset moved $band [expr {[lindex $moved $band] + 1}]
}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {$net_name eq [$clock_net getName]} {
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set band [nearest_band $bands [lindex [$iterm getAvgXY] 2]]
    lset ::sram_clock_pins $index 2 [[[[lindex $taps $band] findITerm X] getNet] getName]
  }
  incr index
}

# Drive the taps from the pad
# The tree builder buffers the pad net as a tree of its own over the taps. They lie
# on one line down the corridor, so its branch points do too.
foreach tap $taps count $moved band $bands {
  [$tap findITerm A] connect $clock_net
  puts [format "pre_cts: %s at y %.1f um, %d sinks in the band y %.1f to %.1f um" [$tap getName] \
    [expr {double([lindex [$tap getLocation] 1] + $half_height) / $dbu}] $count \
    [expr {double([lindex $band 0]) / $dbu}] [expr {double([lindex $band 1]) / $dbu}]]
}

# Buffer each core clock at its pad
# The input pad drove the wire to the first tree buffer itself: at placement in r27,
# img_clk left the pad with 0.90 ns of slew into 0.34 pF, and its first buffer took
# 0.69 ns, so that the tree started 1.37 ns after the clock edge at the pad's input.
# An sg13g2_buf_16 at the core's edge next to the pad's core-side pin takes the load of
# that wire off the pad. The tree builder then builds from this buffer's net.
proc buffer_clock_pad {block pad_name clock_name} {
  set pad [$block findInst $pad_name]
  if {$pad eq "NULL"} {
    error "pre_cts: no pad $pad_name"
  }
  set pad_pin [$pad findITerm p2c]
  set pad_net [$pad_pin getNet]
  if {$pad_net eq "NULL"} {
    error "pre_cts: $pad_name drives no net"
  }
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set core [$block getCoreArea]
  lassign [$pad_pin getAvgXY] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master clock_entry_$clock_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${clock_name}_entry]
  $net setSigType CLOCK
  set loads {}
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $pad_net
  [$buffer findITerm X] connect $net
  set dbu [$block getDbUnitsPerMicron]
  puts [format "pre_cts: %s buffered at %.1f, %.1f um, %d loads behind it" $pad_name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $loads]]
}
buffer_clock_pad $block u_pad_clk_core clk_core
buffer_clock_pad $block u_pad_img_clk img_clk
