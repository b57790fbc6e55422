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
# next cell costs. The parasitics are refreshed by the command given after each cell.
proc delay_input_hold {margin cell cell_delay max_cells {refresh {estimate_parasitics -placement}}} {
  set block [ord::get_db_block]
  set inserted 0
  set checked 0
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
    set bterm [$block findBTerm [get_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set output NULL
    foreach iterm [[$bterm getNet] getITerms] {
      set output [[$iterm getInst] findITerm p2c]
      if {$output ne "NULL"} {
        break
      }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    incr checked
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
      {*}$refresh
    }
    if {$chain > 0} {
      lassign [pin_slacks $loads] hold setup
      puts [format "input_hold: %s %d cells ahead of %d loads, hold %.3f ns, setup %.3f ns" \
        [get_name $port] $chain [llength $loads] $hold $setup]
    }
  }
  puts "input_hold: $checked input pads checked, $inserted delay cells behind them"
}
