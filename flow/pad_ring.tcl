# Pad ring

source flow/plan.tcl

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]

# Pads stand 140 um inside the die edge, for the seal ring and the bond pads, behind
# 180 um corner cells.
set pad_offset 140.0
set pad_depth 180.0
set ::pad_width 80.0
set row_start [expr {$pad_offset + $pad_depth}]

# core supplies of the pads
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
global_connect

# I/O rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# Place pads evenly between two row positions, on whole microns, so that every pair of
# neighbours keeps a gap for I/O filler. Some supply pads break the kit's rules where
# they abut another pad.
proc place_pads_between {row from to pads} {
  set pitch [expr {($to - $from) / double([llength $pads])}]
  if {$pitch < $::pad_width + 1.0} {
    error "row $row: [llength $pads] pads do not fit with filler between $from and $to"
  }
  set index 0
  foreach pad $pads {
    set location [expr {round($from + $index * $pitch + ($pitch - $::pad_width) / 2.0)}]
    place_pad -row $row -location $location $pad
    incr index
  }
}

# North, west to east: encoder, ring, clk_core over the channel between u_offset and
# u_stretch, resets, then the supplies over the keep-out.
lassign [north_row_channel] channel_from channel_to
set clk_core_x [expr {round($core_x + ($channel_from + $channel_to) / 2.0 - $::pad_width / 2.0)}]
place_pads_between IO_NORTH $row_start $clk_core_x {
  u_pad_enc_a u_pad_enc_b u_pad_ring_clk u_pad_ring_sin u_pad_ring_fin u_pad_ring_sout u_pad_ring_fout
}
place_pad -row IO_NORTH -location $clk_core_x u_pad_clk_core
place_pads_between IO_NORTH [expr {$clk_core_x + $::pad_width}] [expr {$die_width - $row_start}] {
  u_pad_rst_n u_pad_ring_rst_n
  u_pad_vdd0 u_pad_vss0 u_pad_vdd1 u_pad_vss1 u_pad_vdd2 u_pad_vss2
  u_pad_iovdd0 u_pad_iovss0
}

# East, south to north: head_clk and the upper head data bits, one I/O supply pair in the middle.
place_pads_between IO_EAST $row_start [expr {$die_height - $row_start}] {
  u_pad_head_clk
  u_pad_head_data31 u_pad_head_data30 u_pad_head_data29 u_pad_head_data28 u_pad_head_data27
  u_pad_head_data26 u_pad_head_data25 u_pad_head_data24 u_pad_head_data23 u_pad_head_data22
  u_pad_iovdd1 u_pad_iovss1
  u_pad_head_data21 u_pad_head_data20 u_pad_head_data19 u_pad_head_data18 u_pad_head_data17
  u_pad_head_data16 u_pad_head_data15 u_pad_head_data14 u_pad_head_data13 u_pad_head_data12
  u_pad_head_data11
}

# South, west to east: TAP and test, supplies, then the lower head data bits.
place_pads_between IO_SOUTH $row_start [expr {$die_width - $row_start}] {
  u_pad_tck u_pad_tms u_pad_tdi u_pad_trst_n u_pad_test_mode u_pad_scan_en u_pad_tdo
  u_pad_vdd3 u_pad_vss3 u_pad_iovdd2 u_pad_iovss2
  u_pad_head_data10 u_pad_head_data9 u_pad_head_data8 u_pad_head_data7 u_pad_head_data6
  u_pad_head_data5 u_pad_head_data4 u_pad_head_data3 u_pad_head_data2 u_pad_head_data1
  u_pad_head_data0
}

# West, south to north: image interface, with the core supply pair beside the line buffer row.
place_pads_between IO_WEST $row_start [expr {$die_height - $row_start}] {
  u_pad_img_valid u_pad_img_sol
  u_pad_img_data0 u_pad_img_data1 u_pad_img_data2 u_pad_img_data3 u_pad_img_data4
  u_pad_iovdd3
  u_pad_img_data5 u_pad_img_data6 u_pad_img_data7 u_pad_img_clk u_pad_img_data8 u_pad_img_data9 u_pad_img_data10
  u_pad_iovss3
  u_pad_img_data11
  u_pad_vdd4 u_pad_vss4
  u_pad_img_data12 u_pad_img_data13 u_pad_img_data14 u_pad_img_data15
  u_pad_img_ready
}

# corners and filler
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

# The I/O rails are cut at two places, so that the head link's outputs have an IOVDD and
# IOVSS of their own. On one shared ring their return current lifts the quiet outputs'
# low level past the input threshold of the next controller's pad. Each cut is a gap
# without I/O filler between two neighbours, which also cuts the pads' VDD and VSS
# rails. Both segments keep core supply pads, and the core ring joins them.
# The north-east cut lies west of the north edge's I/O supply pair, so that the head link
# has three pairs and the quiet segment, whose few outputs switch slowly, keeps the west
# pair. With two pairs, a head_data bit held low while the other 32 outputs switched rose
# to 0.796 V (run r22). No cut lies next to the corner, because the 2 um gap between
# head_data11 and the corner breaks the kit's NWell and buried layer spacing between nets
# (NW.b1, NBL.c, NBL.d).
set rail_cuts {
  {u_pad_tdo u_pad_vdd3}
  {u_pad_vss2 u_pad_iovdd0}
}
set block [ord::get_db_block]

# Remove the filler between each pair of neighbours
foreach cut $rail_cuts {
  lassign [lmap name $cut {$block findInst $name}] first second
  if {"NULL" in [list $first $second]} {
    error "rail cut $cut: instance not found"
  }
  set x1 [expr {min([[$first getBBox] xMin], [[$second getBBox] xMin])}]
  set y1 [expr {min([[$first getBBox] yMin], [[$second getBBox] yMin])}]
  set x2 [expr {max([[$first getBBox] xMax], [[$second getBBox] xMax])}]
  set y2 [expr {max([[$first getBBox] yMax], [[$second getBBox] yMax])}]
  set removed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] in $io_fillers && [$box xMin] >= $x1 && [$box xMax] <= $x2
        && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  if {$removed == 0} {
    error "rail cut $cut: no filler between the two"
  }
  puts "pad ring: rails cut between $cut, $removed fillers removed"
}

# Collect the head link's rail segment by abutment from head_clk
set ring {}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    lappend ring $inst
  }
}
set head_segment [list [$block findInst u_pad_head_clk]]
set frontier $head_segment
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set box [$inst getBBox]
    foreach other $ring {
      if {$other in $head_segment} continue
      set other_box [$other getBBox]
      if {[$other_box xMin] <= [$box xMax] && [$other_box xMax] >= [$box xMin]
          && [$other_box yMin] <= [$box yMax] && [$other_box yMax] >= [$box yMin]} {
        lappend head_segment $other
        lappend next $other
      }
    }
  }
  set frontier $next
}
set quiet_segment {}
foreach inst $ring {
  if {$inst ni $head_segment} {
    lappend quiet_segment $inst
  }
}

# Check that each segment holds its own pads and a supply pad of every kind
foreach {segment members} [list head $head_segment quiet $quiet_segment] {
  set names [lmap inst $members {$inst getName}]
  set masters [lmap inst $members {[$inst getMaster] getName}]
  foreach master {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss sg13g2_IOPadVdd sg13g2_IOPadVss} {
    if {$master ni $masters} {
      error "pad ring: the $segment rail segment has no $master"
    }
  }
  foreach name $names master $masters {
    set head_signal [string match u_pad_head_* $name]
    set other_signal [expr {!$head_signal && [regexp {^sg13g2_IOPad(In|Out)} $master]}]
    if {$segment eq "head" ? $other_signal : $head_signal} {
      error "pad ring: $name is on the $segment rail segment"
    }
  }
  puts "pad ring: $segment rail segment of [llength $members] cells,\
    [llength [lsearch -all $names u_pad_*]] of them pads"
}

# Connect each segment to its own I/O supply nets
set head_pattern "^([join [lmap inst $head_segment {$inst getName}] |])\$"
set quiet_pattern "^([join [lmap inst $quiet_segment {$inst getName}] |])\$"
add_global_connection -net IOVDD_HEAD -inst_pattern $head_pattern -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS_HEAD -inst_pattern $head_pattern -pin_pattern {^iovss$} -ground
add_global_connection -net IOVDD -inst_pattern $quiet_pattern -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -inst_pattern $quiet_pattern -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# bond pads on the outer edge of every pad
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}

remove_io_rows
