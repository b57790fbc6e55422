# Layer and wire RC for parasitic estimates

# Sources of the values
# Resistance is the extraction rules' (the RESOVER table of each metal in the platform's
# rcx_patterns.rules, 0.44 ohm/um for a 0.2 um wire, which is the kit's 0.088 ohm/sq of
# sg13g2_typ.itf) and the 20 ohm a cut of Via1 to Via4 in the kit's sg13g2_tech.lef.
# Capacitance is fitted by scripts/rc_fit.py to r13's routed nets as extracted with those
# rules, against each net's detailed-route length on each layer (run r15), and given here
# at the rules' nominal. Metal1 carries no signal route (MIN_ROUTING_LAYER is Metal2), so
# it takes Metal2's capacitance.
set layer_rc {
  Metal1 6.875e-4 1.22e-4
  Metal2 4.40e-4 1.22e-4
  Metal3 4.40e-4 1.64e-4
  Metal4 4.40e-4 1.49e-4
  Metal5 4.40e-4 1.83e-4
}
set via_resistance 2.0e-2

# Steiner wires of the placement estimate
# Both are fitted against the nets' Steiner lengths, capacitance over the total length of
# the nets of 20 um and more and resistance over those of 300 um and more, so they include
# the routes' detour and vias. A net that routes around a macro at several times its
# Steiner length is still read short.
set wire_rc {
  signal 1.29e-3 1.80e-4
  clock 1.45e-3 1.41e-4
}

# Scale capacitance to each corner
# The ECO and the hand-off extract the slow corner at 1.12 times the rules' capacitance
# and the fast corner at 0.88 (HANDOFF_SCALE in flow/handoff.mk), the spread that
# sign-off timing applies. The typical corner takes the rules' nominal.
set corner_scale {slow 1.12 fast 0.88 typ 1.0}
foreach corner $::env(CORNERS) {
  if {![dict exists $corner_scale $corner]} {
    error "set_rc: no capacitance factor for corner $corner"
  }
  set scale [dict get $corner_scale $corner]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance $via_resistance
  }
  foreach {kind resistance capacitance} $wire_rc {
    set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
