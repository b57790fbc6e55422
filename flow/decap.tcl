# Decap in free row sites

# Fill the free row sites with decap ahead of detailed routing, and the gaps that no
# decap fits with plain fill, since the filler placer stops on a gap that it cannot
# fill. The fill step after routing then finds no gaps. An ECO takes these cells out
# with remove_fillers where it needs the room.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

# Connect the supplies of dont_touch cells
# global_connect passes over dont_touch instances, which the spare cells are from
# placement on, so their supply pins would stay on no net. Their flag is lifted for it.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# Stop on any cell whose supply pin is on no net
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins of row cells are on no net"
}
puts "decap: every row cell on its supplies, [llength $kept] of them dont_touch"
