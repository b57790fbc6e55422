# Reset release placement

# Each region's release register and its test multiplexer would stay beside the reset
# synchronizer, since the wire length of the large reset net they drive is the same
# anywhere inside its bounding box. They are moved here to the reset pin nearest the
# middle of their region, before repair_design buffers the net, so that each region's
# reset tree starts inside the region. Detailed placement legalizes them.
set ::least_loads 32

# Return the loads of a net, leaving out its driver and scan inputs.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return the release registers of the regions.
proc reset_release_registers {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_core.u_clock_reset.g_region*release_q*} [$inst getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "reset_place: no region release register found"
  }
  return $flops
}

# Return the cells and nets from a release register to its region's reset net, which
# comes last.
proc reset_release_path {flop} {
  set cells [list $flop]
  set net [[$flop findITerm Q] getNet]
  set nets [list $net]
  while {[llength [net_loads $net]] < $::least_loads} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || [llength $cells] > 3} {
      error "reset_place: no reset net found behind [$flop getName]"
    }
    set cell [[lindex $loads 0] getInst]
    set output ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      error "reset_place: [$cell getName] behind [$flop getName] drives no net"
    }
    lappend cells $cell
    set net [$output getNet]
    lappend nets $net
  }
  return [list $cells $nets]
}

# Hold or free the nets from each release register to its region's reset net. The
# timing-driven placer would otherwise buffer a reset net before its register is moved,
# and the path to the net could no longer be found.
proc reset_hold_nets {hold} {
  set count 0
  foreach flop [reset_release_registers] {
    lassign [reset_release_path $flop] cells nets
    foreach net $nets {
      $net setDoNotTouch $hold
      incr count
    }
  }
  puts "reset_place: [expr {$hold ? {held} : {freed}}] $count nets behind the release registers"
}

# Move each register and its multiplexer to the reset pin nearest the middle of its region.
proc reset_place {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach flop [reset_release_registers] {
    lassign [reset_release_path $flop] cells nets
    set loads [net_loads [lindex $nets end]]

    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set middle_x [expr {$sum_x / [llength $loads]}]
    set middle_y [expr {$sum_y / [llength $loads]}]
    set nearest ""
    set nearest_distance 1e18
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest [list $x $y]
      }
    }

    lassign [$flop getLocation] old_x old_y
    foreach cell $cells {
      $cell setLocation {*}$nearest
      $cell setPlacementStatus PLACED
    }
    puts [format "reset_place: %s with %d cells, %d reset pins, moved %.0f um to (%.1f, %.1f)" \
      [$flop getName] [llength $cells] [llength $loads] \
      [expr {(abs([lindex $nearest 0] - $old_x) + abs([lindex $nearest 1] - $old_y)) / double($dbu)}] \
      [expr {[lindex $nearest 0] / double($dbu)}] [expr {[lindex $nearest 1] / double($dbu)}]]
  }
}
