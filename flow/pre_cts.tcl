# SRAM clock pins off the tree builder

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
