# A one-corner session on the global routes of REPORT_ODB

# The design is routed again here, since a database keeps no global routes, and
# global_route stops on any overflow. ORFS's run target loads the corner's views alone
# when CORNERS names it, which grt_session requires: with both corners loaded the
# forwarded and divided head clocks take the other corner's delays (run record r40).
proc grt_session {name corner} {
  if {$::env(CORNERS) ne $corner} {
    error "$name: CORNERS must be $corner alone, not '$::env(CORNERS)'"
  }
  # the flow's scripts are read at global level, as in a script of their own
  uplevel #0 {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(REPORT_ODB)
    read_sdc $::env(REPORT_SDC)
    set_propagated_clock [all_clocks]
    source $::env(LAYER_PARASITICS_FILE)
    source $::env(FASTROUTE_TCL)
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  }
  puts "$name: global route of $::env(REPORT_ODB) ended without overflow"
  uplevel #0 {estimate_parasitics -global_routing}
}
