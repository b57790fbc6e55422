# Share tie cells between nearby loads

# The floorplan gives every constant input a tie cell of its own: about 900 in this
# design, most of them beside the SRAMs' bit-mask, BIST and delay pins, 7.26 um2 each.
# A tie that stands within reach of another of its kind hands its load to it, up to
# limit loads on one tie, and is removed. Tie nets stay short, and carry no timing.
# Spare cells and their ties are left as they are.
proc share_ties {reach_um limit} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set ties {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] || [string match spare_* [$inst getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0
        || [string match spare_* [[[lindex $loads 0] getInst] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend ties [list $x $y $master $inst [lindex $loads 0]]
  }
  set ties [lsort -integer -index 1 [lsort -integer -index 0 $ties]]
  set taken [dict create]
  set removed 0
  set area 0.0
  foreach keeper $ties {
    lassign $keeper kx ky kmaster kinst
    if {[dict exists $taken [$kinst getId]]} {
      continue
    }
    dict set taken [$kinst getId] 1
    set net [[$kinst findITerm [expr {$kmaster eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
    set count 1
    foreach other $ties {
      if {$count >= $limit} {
        break
      }
      lassign $other ox oy omaster oinst oload
      if {$omaster ne $kmaster || [dict exists $taken [$oinst getId]]
          || abs($ox - $kx) + abs($oy - $ky) > $reach} {
        continue
      }
      dict set taken [$oinst getId] 1
      set old_net [$oload getNet]
      $oload disconnect
      $oload connect $net
      set master [$oinst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      odb::dbInst_destroy $oinst
      odb::dbNet_destroy $old_net
      incr removed
      incr count
    }
  }
  puts [format "tie_share: %d of %d single-load ties removed, %.1f um2, loads moved to a tie within %.0f um" \
    $removed [llength $ties] $area $reach_um]
  return $removed
}
