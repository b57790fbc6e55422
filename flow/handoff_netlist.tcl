# LVS netlist of the die

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
puts "handoff netlist: reading [$block getName] from $::env(HANDOFF_ODB)"

# Leave out only the cells that hold no device, so that every pad, filler, decap and
# macro of the GDS has its instance.
set dropped {}
foreach name $::env(HANDOFF_LVS_DROP) {
  if {[[ord::get_db] findMaster $name] ne "NULL"} { lappend dropped $name }
}
write_verilog -include_pwr_gnd -remove_cells $dropped $::env(HANDOFF_OUT)
puts "handoff netlist: left out [join $dropped {, }]"

# Black boxes have no layout of their own in the GDS yet, only an empty cell. Give each one
# an empty module with its pins, so that the netlist reads without their views.
set file [open $::env(HANDOFF_OUT) a]
foreach name $::env(HANDOFF_BLACK_BOXES) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "black box $name is not in the database" }
  set buses {}
  set directions {}
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } else {
      dict set buses $pin {}
      dict set directions $pin $direction
    }
  }
  set ports {}
  set declarations {}
  dict for {pin bits} $buses {
    lappend ports $pin
    if {[llength $bits]} {
      set bits [lsort -integer $bits]
      lappend declarations "  [dict get $directions $pin] \[[lindex $bits end]:[lindex $bits 0]\] $pin;"
    } else {
      lappend declarations "  [dict get $directions $pin] $pin;"
    }
  }
  puts $file "\nmodule $name ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file "endmodule"
  puts "handoff netlist: empty module $name with [dict size $buses] ports"
}
close $file

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $dropped} { incr count }
}
puts "handoff netlist: $count instances in $::env(HANDOFF_OUT)"
