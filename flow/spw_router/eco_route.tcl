# Incremental reroute for the ECO steps
# Call global_route -start_incremental before the edits. The nets given lose
# their wires, the changed nets are routed again globally and in detail,
# and antennas are repaired unless repair is 0. Returns the detailed
# router's violation count.
proc eco_reroute {nets label {repair 1}} {
  set block [ord::get_db_block]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # DRT-1231 (a pin without access) and DRT-1010 (a jog in an old wire) can
  # stop the router on a net that was not touched. Such a net loses its
  # wires as well, and the router starts again.
  set route_arguments [list -output_drc $::env(REPORTS_DIR)/${label}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1]
  set route_log $::env(LOG_DIR)/${label}_detailed_route.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $route_log [list detailed_route {*}$route_arguments]} message]} {
      break
    }
    set file [open $route_log]
    set text [read $file]
    close $file
    set stopped {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $text] {
      set pin [string map {\\ ""} $pin]
      set slash [string last / $pin]
      set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
      lappend stopped [$iterm getNet]
    }
    foreach {match name} [regexp -all -inline {DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net (\S+)} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        error "$label: no net $name"
      }
      lappend stopped $net
    }
    if {$attempt > 3 || ![llength $stopped]} {
      error "$label: detailed route failed: $message"
    }
    foreach net [lsort -unique $stopped] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "$label: the router stopped on [$net getName], which is routed again"
    }
  }

  # Antennas
  # Each round costs a detailed route of the whole chip (about 8 minutes), so
  # the rounds stop as soon as one leaves as many violations as before. In
  # the layout of commit cd0209b the tie net of a staging SRAM BIST pin kept
  # its violation through every round.
  set antenna_rounds 0
  set left [check_antennas]
  while {$repair && $left && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_arguments
    incr antenna_rounds
    set before $left
    set left [check_antennas]
    if {$left >= $before} {
      break
    }
  }
  if {$left} {
    puts "$label: $left nets still break the antenna rule after $antenna_rounds rounds of repair"
  }
  return [drt::detailed_route_num_drvs]
}
