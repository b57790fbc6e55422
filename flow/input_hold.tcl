# Delay cells behind input pads

# Return a pin's slack, 1e9 where no path is timed.
proc pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

# Chain delay cells ahead of each load of an input pad that misses hold.
# repair_timing -hold leaves the nets that an input pad drives alone, since a hold cell
# there raises the pad's slew, so a port budget that arrives before a late clock leaf
# stays short by up to 1.3 ns. Each load that misses gets a chain of delay cells of its
# own, placed at the load, while the load keeps the setup slack that the next cell
# costs. A cell at the pad drove the whole wire instead: in r13 the cell ahead of
# img_data[2] took 0.88 ns at the fast corner into 0.29 pF after the tree, the repair at
# global route then buffered that wire, and sign-off read -0.139 ns of hold in the shift
# mode. Every pass adds one cell to each load that still misses, and the parasitics are
# then refreshed by the command given.
proc delay_input_hold {margin cell cell_delay max_cells {refresh {estimate_parasitics -placement}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_name $source]
    }
  }

  # Collect the loads of every input pad
  set checked 0
  set loads {}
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
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [get_name $port] [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  }

  # Add one cell to each load that misses, pass by pass
  set inserted 0
  set chains [dict create]
  for {set pass 0} {$pass < $max_cells} {incr pass} {
    set short {}
    foreach load $loads {
      lassign $load port pin
      if {[pin_slack $pin min] >= $margin} {
        continue
      }
      if {[pin_slack $pin max] < $cell_delay} {
        puts [format "input_hold: %s at %s keeps hold %.3f ns, setup %.3f ns leaves no room for a cell" \
          $port [get_full_name $pin] [pin_slack $pin min] [pin_slack $pin max]]
        continue
      }
      lappend short $load
    }
    if {[llength $short] == 0} {
      break
    }
    foreach load $short {
      lassign $load port pin
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set name "input_hold_${port}_$inserted"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      insert_buffer -buffer_cell $cell -net [get_name [get_nets -of_objects $pin]] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
      dict incr chains $load
      incr inserted
    }
    set loads $short
    {*}$refresh
  }
  dict for {load chain} $chains {
    lassign $load port pin
    puts [format "input_hold: %s %d cells ahead of %s, hold %.3f ns, setup %.3f ns" \
      $port $chain [get_full_name $pin] [pin_slack $pin min] [pin_slack $pin max]]
  }
  puts "input_hold: $checked input pads checked, $inserted delay cells behind them"
}
