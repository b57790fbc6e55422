# Floorplan and scan check

# Holds a placed database (CHECK_ODB) and the flow settings to the floorplan and scan
# targets. Every item prints PASS or FAIL; any FAIL, or an error, exits non-zero.
set check check_floorplan
source [file join [file dirname [info script]] check_util.tcl]

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  error "no database to check: set CHECK_ODB"
}
puts "check_floorplan: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { return [format %.1f [expr {$value / double($::dbu)}]] }

# utilization: cells and macros over the core, without fill and decap
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check_floorplan: %d cells of %.0f um2, macros %.0f um2, core %.0f um2" $cells $cell_area $macro_area $core_area]
# The specification's 53% holds after routing, and placement, the tree and repair only
# add cells, so every stage must stay at or under it. Under 40% the core would be far
# larger than the cells need.
verdict [expr {$utilization >= 40.0 && $utilization <= 53.0}] utilization [format "%.1f%% against 40%% to 53%%" $utilization]

# keep-out: the process monitor alone in the core's north-east 350 um square
set keepout [list [expr {[$core xMax] - 350 * $dbu}] [expr {[$core yMax] - 350 * $dbu}] [$core xMax] [$core yMax]]
lassign $keepout kx1 ky1 kx2 ky2
set intruders {}
set pmon_inside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] <= $kx1 || [$box xMin] >= $kx2 || [$box yMax] <= $ky1 || [$box yMin] >= $ky2} {
    continue
  }
  if {[[$inst getMaster] getName] eq "fsc_pmon"} {
    set pmon_inside [expr {[$box xMin] >= $kx1 - $dbu && [$box yMin] >= $ky1 - $dbu
      && [$box xMax] <= $kx2 + $dbu && [$box yMax] <= $ky2 + $dbu}]
    continue
  }
  lappend intruders [$inst getName]
}
verdict [expr {[llength $intruders] == 0}] keep-out "[llength $intruders] cells in the keep-out [um $kx1] [um $ky1] [um $kx2] [um $ky2] [lrange $intruders 0 4]"
verdict $pmon_inside keep-out "u_pmon lies in the keep-out"

# macros: R0 or MX, inside the core, at least 60 um apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set orient [$inst getOrient]
  verdict [expr {$orient in {R0 MX}}] orientation "[$inst getName] $orient"
  set box [$inst getBBox]
  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] macro-place "[$inst getName] inside the core"
}
set closest 1e9
foreach a $macros {
  foreach b $macros {
    if {[$a getId] >= [$b getId]} continue
    set ba [$a getBBox]
    set bb [$b getBBox]
    set dx [expr {max(0, max([$ba xMin] - [$bb xMax], [$bb xMin] - [$ba xMax]))}]
    set dy [expr {max(0, max([$ba yMin] - [$bb yMax], [$bb yMin] - [$ba yMax]))}]
    set gap [expr {max($dx, $dy)}]
    if {$gap < $closest} {
      set closest $gap
      set pair "[$a getName] [$b getName]"
    }
  }
}
verdict [expr {$closest >= 60 * $dbu}] macro-spacing "closest macros [um $closest] um apart ($pair)"

# pads: each on its side, corners, bond pads, filler beside every supply pad
set sides {
  north {enc_a enc_b ring_clk ring_sin ring_fin ring_sout ring_fout clk_core rst_n ring_rst_n
         vdd0 vss0 vdd1 vss1 vdd2 vss2 iovdd0 iovss0}
  east {head_clk head_data31 head_data30 head_data29 head_data28 head_data27 head_data26
        head_data25 head_data24 head_data23 head_data22 iovdd1 iovss1 head_data21 head_data20
        head_data19 head_data18 head_data17 head_data16 head_data15 head_data14 head_data13
        head_data12 head_data11}
  south {tck tms tdi trst_n test_mode scan_en tdo vdd3 vss3 iovdd2 iovss2 head_data10
         head_data9 head_data8 head_data7 head_data6 head_data5 head_data4 head_data3
         head_data2 head_data1 head_data0}
  west {img_valid img_sol img_data0 img_data1 img_data2 img_data3 img_data4 iovdd3
        img_data5 img_data6 img_data7 img_clk img_data8 img_data9 img_data10 iovss3 img_data11
        vdd4 vss4 img_data12 img_data13 img_data14 img_data15 img_ready}
}
proc side_of {box core} {
  if {[$box yMin] >= [$core yMax]} { return north }
  if {[$box yMax] <= [$core yMin]} { return south }
  if {[$box xMax] <= [$core xMin]} { return west }
  if {[$box xMin] >= [$core xMax]} { return east }
  return inside
}
set expected_pads 0
set misplaced {}
dict for {side names} $sides {
  foreach name $names {
    incr expected_pads
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      lappend misplaced "u_pad_$name missing"
      continue
    }
    set found [side_of [$inst getBBox] $core]
    if {$found ne $side} {
      lappend misplaced "u_pad_$name on $found"
    }
  }
}
set pads 0
set corners 0
set bond_pads 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match u_pad_* [$inst getName]]} { incr pads }
  if {$name eq "sg13g2_Corner"} { incr corners }
  if {$name eq "bondpad_70x70"} { incr bond_pads }
}
verdict [expr {[llength $misplaced] == 0 && $pads == $expected_pads}] side "$pads pads, $expected_pads expected, [llength $misplaced] off their side [lrange $misplaced 0 4]"
verdict [expr {$corners == 4 && $bond_pads == $pads}] pad-ring "$corners corners, $bond_pads bond pads"

# Every supply pad needs I/O filler on both sides; the kit's supply pads break its rules
# where they abut another pad.
set io_pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend io_pads $inst
  }
}
set abutting {}
foreach inst $io_pads {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad*V* $master]} continue
  set box [$inst getBBox]
  foreach other $io_pads {
    if {$other eq $inst} continue
    set ob [$other getBBox]
    set touch_x [expr {([$ob xMax] == [$box xMin] || [$ob xMin] == [$box xMax]) && [$ob yMin] < [$box yMax] && [$ob yMax] > [$box yMin]}]
    set touch_y [expr {([$ob yMax] == [$box yMin] || [$ob yMin] == [$box yMax]) && [$ob xMin] < [$box xMax] && [$ob xMax] > [$box xMin]}]
    if {$touch_x || $touch_y} {
      lappend abutting "[$inst getName]/[$other getName]"
    }
  }
}
verdict [expr {[llength $abutting] == 0}] filler "[llength $abutting] supply pads abut another pad [lrange $abutting 0 4]"

# scan chains: eight, each in one clock domain, from img_data[i] to u_scan_out_mux<i>
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# clock pad behind a clock pin with test_mode at 1, traced once for each clock net
set source_of_net [dict create]
proc clock_source {iterm {depth 0}} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return unclocked }
  set key [$net getName]
  if {[dict exists $::source_of_net $key]} {
    return [dict get $::source_of_net $key]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set source undriven
  } elseif {$depth >= 64} {
    set source "too deep"
  } else {
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_IOPadIn { set source [string range [$inst getName] 6 end] }
      sg13g2_buf_* - sg13g2_dlygate* { set source [clock_source [$inst findITerm A] [incr depth]] }
      sg13g2_inv_* { set source "inverted [clock_source [$inst findITerm A] [incr depth]]" }
      sg13g2_slgcp_* { set source [clock_source [$inst findITerm CLK] [incr depth]] }
      sg13g2_mux2_* { set source [clock_source [$inst findITerm A1] [incr depth]] }
      default { set source "logic [$inst getName]" }
    }
  }
  dict set ::source_of_net $key $source
  return $source
}

# scan inputs reached from a net through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ([string match u_scan_out_mux* [$inst getName]] && $pin eq "A1")} {
      lappend found $iterm
    } elseif {[string match u_scan_in_gate* [$inst getName]] && $pin eq "A"} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_loads $out]
      }
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_loads $out]
      }
    }
  }
  return $found
}

set chain_domains {clk_core clk_core clk_core clk_core clk_core clk_core img_clk ring_clk}
set chained [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set pad [$block findInst u_pad_img_data$chain]
  set net [[$pad findITerm p2c] getNet]
  set expected [lindex $chain_domains $chain]
  set length 0
  set problem ""
  set last ""
  while {$problem eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after [expr {$last eq "" ? "the pad" : $last}]"
      break
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match u_scan_out_mux* [$inst getName]]} {
      if {[$inst getName] ne "u_scan_out_mux$chain"} {
        set problem "ends at [$inst getName]"
      }
      break
    }
    set name [$inst getName]
    if {[dict exists $chained $name]} {
      set problem "$name already in a chain"
      break
    }
    dict set chained $name $chain
    set domain [clock_source [$inst findITerm CLK]]
    if {$domain ne $expected} {
      set problem "$name clocked from $domain"
      break
    }
    if {[string match u_core.u_tap.* $name]} {
      set problem "TAP register $name"
      break
    }
    incr length
    set last $name
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set problem "$name drives nothing"
    }
  }
  if {$problem eq "" && [string match *.stage1* $last]} {
    set problem "ends on synchronizer stage $last"
  }
  if {$problem eq "" && $length == 0} {
    set problem "is empty"
  }
  verdict [expr {$problem eq ""}] chain "chain $chain on $expected: $length flops[expr {$problem eq "" ? "" : ", $problem"}]"
}
set unchained {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $master] && ![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
  if {[string match sg13g2_dfrbp* $master] && ![string match u_core.u_tap.* [$inst getName]]} {
    lappend unchained "[$inst getName] (no scan flop)"
  }
}
verdict [expr {[llength $unchained] == 0}] chain "[dict size $chained] scan flops chained, [llength $unchained] left out [lrange $unchained 0 4]"

# routing layers: signals on Metal2 to Metal5 in the settings and in any wiring
set config [read [open flow/config.mk]]
set min_ok [regexp -line {^export MIN_ROUTING_LAYER = Metal2$} $config]
set max_ok [regexp -line {^export MAX_ROUTING_LAYER = Metal5$} $config]
set fastroute [read [open flow/fastroute.tcl]]
set grt_ok [regexp -line {^set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5$} $fastroute]
verdict [expr {$min_ok && $max_ok && $grt_ok}] layers "flow settings route signals on Metal2 to Metal5"
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set high_wires 0
if {$routed} {
  # Read the layer of every signal wire from a DEF of the database.
  set def [file join [file dirname $::env(CHECK_ODB)] check_floorplan_wires.def]
  write_def $def
  set in_nets 0
  set channel [open $def]
  while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    if {[string match "END NETS*" $line]} { set in_nets 0 }
    if {$in_nets && [regexp {(ROUTED|NEW) TopMetal[12] } $line]} { incr high_wires }
  }
  close $channel
  file delete $def
} else {
  puts "check_floorplan: no signal wiring in the database yet, settings only"
}
verdict [expr {$high_wires == 0}] layers "$high_wires signal wire segments above Metal5"

if {$failures > 0} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: every item passed"
