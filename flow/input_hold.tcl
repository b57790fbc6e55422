# Delay cells behind input pads

# Return the worst hold and setup slack over a list of pins.
proc pin_slacks {pins} {
  set hold 1e9
  set setup 1e9
  foreach pin $pins {
    set hold [expr {min($hold, [pin_slack $pin min])}]
    set setup [expr {min($setup, [pin_slack $pin max])}]
  }
  return [list $hold $setup]
}

# Return a pin's slack, 1e9 where no path is timed.
proc pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

# Chain delay cells ahead of the loads of each input pad that miss hold.
# repair_timing -hold leaves the nets that an input pad drives alone, since a hold cell
# there raises the pad's slew, so a port budget that arrives before a late clock leaf
# stays short by up to 1.3 ns. Each such net gets a chain of delay cells ahead of the
# loads that miss, one cell at a time, while those loads keep the setup slack that the
# next cell costs.
proc delay_input_hold {margin cell cell_delay max_cells} {
  set block [ord::get_db_block]
  set inserted 0
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_name $source]
    }
  }
  foreach port [get_ports -quiet * -filter "direction == input"] {
    if {[get_name $port] in $clock_ports} {
      continue
    }
    set pad [$block findInst "u_pad_[get_name $port]"]
    if {$pad eq "NULL"} {
      continue
    }
    set output [$pad findITerm p2c]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set chain 0
    while {$chain < $max_cells} {
      set short {}
      foreach pin $loads {
        if {[pin_slack $pin min] < $margin} {
          lappend short $pin
        }
      }
      if {[llength $short] == 0} {
        break
      }
      lassign [pin_slacks $short] hold setup
      if {$setup < $cell_delay} {
        puts [format "input_hold: %s keeps hold %.3f ns, setup %.3f ns leaves no room for a cell" \
          [get_name $port] $hold $setup]
        break
      }
      set name "input_hold_[get_name $port]_$chain"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      insert_buffer -buffer_cell $cell -net [get_name [get_nets -of_objects [lindex $short 0]]] \
        -load_pins $short -buffer_name $name -net_name $name
      set loads $short
      incr chain
      incr inserted
      estimate_parasitics -placement
    }
    if {$chain > 0} {
      lassign [pin_slacks $loads] hold setup
      puts [format "input_hold: %s %d cells ahead of %d loads, hold %.3f ns, setup %.3f ns" \
        [get_name $port] $chain [llength $loads] $hold $setup]
    }
  }
  puts "input_hold: $inserted delay cells behind input pads"
}
