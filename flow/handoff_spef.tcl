# Parasitics of the die for each corner

read_db $::env(HANDOFF_ODB)
puts "handoff spef: reading [[ord::get_db_block] getName] from $::env(HANDOFF_ODB)"

# extraction with the platform's rules
puts "handoff spef: extracting with $::env(HANDOFF_RCX_RULES)"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)

# The kit's extraction rules are nominal only. Scale the capacitance for the slow and fast
# corners by the spread that the sign-off timing applies, and keep the resistance. Each
# adjust_rc scales the values as extracted, not as the previous one left them.
foreach {corner scale file} $::env(HANDOFF_SPEF_CORNERS) {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $file

  # An unrouted database has nothing to extract, so stop there rather than write a view.
  if {![file exists $file]} { error "no parasitics for $corner: is $::env(HANDOFF_ODB) routed?" }
  set nets 0
  set capacitance 0.0
  set spef [open $file]
  while {[gets $spef line] >= 0} {
    if {[regexp {^\*D_NET \S+ (\S+)} $line -> total]} {
      incr nets
      set capacitance [expr {$capacitance + $total}]
    }
  }
  close $spef
  if {$capacitance <= 0.0} { error "$file holds no extracted capacitance: is $::env(HANDOFF_ODB) routed?" }
  puts [format "handoff spef: %s, capacitance x %.2f, %d nets, %.1f pF in %s" $corner $scale $nets $capacitance $file]
}
