# Read-back of a timing model

# Run in a fresh sta, since the session that wrote the model already holds its library.
read_liberty $::env(HANDOFF_OUT)
set library fsc_chip_$::env(HANDOFF_CORNER)
if {[get_lib_cells -quiet $library/fsc_chip] eq ""} {
  error "$::env(HANDOFF_OUT) holds no cell $library/fsc_chip"
}
set file [open $::env(HANDOFF_OUT)]
set groups [regexp -all {timing\(\)} [read $file]]
close $file
if {$groups == 0} { error "$::env(HANDOFF_OUT) holds no timing arc" }
puts "handoff liberty: read back $library/fsc_chip, [llength [get_lib_pins $library/fsc_chip/*]] pins, $groups timing groups"
