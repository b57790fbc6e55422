# Antenna guard diodes

# Rate every gate of an antenna report against the bare ratio
# Each gate is rated against its layer's cumulative limit without the credit of the
# driver's diffusion, as if the driver joined the net only on a higher metal. The
# detailed router often climbs to a higher metal at the driver, so a gate that is safe
# on its global route can break the rule once routed. Returns a dict from each gate
# pin over (1 - margin / 100) of that limit to its net. The report must come from
# check_antennas -verbose, which lists every gate.
proc antenna_exposed_gates {report margin} {
  set tech [ord::get_db_tech]
  set limits [dict create]
  foreach layer [$tech getLayers] {
    set rule [$layer getDefaultAntennaRule]
    if {[$layer getRoutingLevel] > 0 && $rule ne "NULL" && [$rule getCAR] > 0} {
      dict set limits [$layer getName] [expr {[$rule getCAR] * (1.0 - $margin / 100.0)}]
    }
  }

  set exposed [dict create]
  set gates 0
  set net ""
  set pin ""
  set limit ""
  set ratio ""
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    set text [string trim $line]
    switch -glob -- $text {
      "Net: *" {
        set net [string trim [string range $text 4 end]]
        set pin ""
      }
      "Pin: *" {
        set pin [lindex [split [string trim [string range $text 4 end]] " "] 0]
        incr gates
      }
      "Layer: *" {
        set layer [string trim [string range $text 6 end]]
        set limit [expr {[dict exists $limits $layer] ? [dict get $limits $layer] : ""}]
      }
      "Cumulative area ratio:*" {
        set ratio [string trim [string range $text 22 end]]
      }
      "Required ratio:*(Cumulative area)*" {
        if {$limit ne "" && $pin ne "" && $ratio > $limit} {
          dict set exposed $pin $net
        }
      }
    }
  }
  close $stream

  if {$gates == 0} {
    error "antenna: $report lists no gate"
  }
  puts "antenna: [dict size $exposed] of $gates gates over the bare ratio with a margin of $margin%"
  return $exposed
}

# Tell whether a diode on the net already sits within reach of a pin
proc antenna_diode_beside {iterm reach} {
  lassign [$iterm getAvgXY] found x y
  foreach other [[$iterm getNet] getITerms] {
    set master [[$other getInst] getMaster]
    if {[$master getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    lassign [$other getAvgXY] found diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Put a diode beside every exposed gate of the given nets
# Gates that already have a diode within 10 um are passed over. With no nets given,
# every net of the report is guarded. Every other cell is locked while the new diodes
# are legalized, so that no repaired cell moves, and neither does a diode of an earlier
# call with the same prefix: in run r35 the ECO's slow pass moved a guard diode of its
# fast pass away from the routed wire of its net, which left that diode's pin open.
proc antenna_guard {report margin prefix {nets {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set only [dict create]
  foreach net $nets {
    dict set only [$net getName] 1
  }

  set placed 0
  set covered 0
  set index 0
  set new_diodes [dict create]
  dict for {pin net_name} [antenna_exposed_gates $report $margin] {
    if {[llength $nets] > 0 && ![dict exists $only $net_name]} {
      continue
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna: no instance for pin $pin of the report"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "antenna: pin $pin of the report is on no net"
    }
    if {[antenna_diode_beside $iterm $reach]} {
      incr covered
      continue
    }

    # Name each diode after the last of an earlier pass, which used the same prefix.
    while {[$block findInst $prefix$index] ne "NULL"} {
      incr index
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $master $prefix$index]
    if {$diode eq "NULL"} {
      error "antenna: diode $prefix$index could not be made"
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    dict set new_diodes [$diode getName] 1
    incr placed
  }
  puts "antenna: $placed guard diodes placed, $covered gates already beside a diode"

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_diodes [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $placed
}
