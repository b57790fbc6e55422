# Constraints of one mode as the die is timed

# every corner with its parasitics
define_corners {*}[dict keys $::env(HANDOFF_CORNER_LIBS)]
dict for {corner libraries} $::env(HANDOFF_CORNER_LIBS) {
  foreach library $libraries { read_liberty -corner $corner $library }
}
read_db $::env(HANDOFF_ODB)
dict for {corner spef} $::env(HANDOFF_CORNER_SPEFS) { read_spef -corner $corner $spef }
puts "handoff sdc: $::env(HANDOFF_MODE) mode at [join [dict keys $::env(HANDOFF_CORNER_LIBS)] {, }]"

source $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
write_sdc -no_timestamp $::env(HANDOFF_OUT)

set file [open $::env(HANDOFF_OUT)]
set text [read $file]
close $file
puts [format "handoff sdc: %d clocks, %d port delays, %d exceptions in %s" \
  [llength [all_clocks]] [regexp -all -line {^set_(input|output)_delay} $text] \
  [regexp -all -line {^set_(false_path|max_delay|min_delay|multicycle_path)} $text] $::env(HANDOFF_OUT)]
