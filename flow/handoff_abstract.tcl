# Abstract of the die

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
puts "handoff abstract: reading [$block getName] from $::env(HANDOFF_ODB)"

# Cover every layer that holds metal, so that nothing is routed over the die.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)

set pins 0
foreach bterm [$block getBTerms] { incr pins [llength [$bterm getBPins]] }
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "handoff abstract: %.1f x %.1f um, %d ports with %d pins in %s" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [llength [$block getBTerms]] $pins $::env(HANDOFF_OUT)]
