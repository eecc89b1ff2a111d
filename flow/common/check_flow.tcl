# Flow checks for continuous integration: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supplies
source $::env(FLOW_DIR)/common/setup.tcl

read_timing_libraries
read_db $::env(CHECK_DATABASE)

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
puts "check flow of $design on [file tail $::env(CHECK_DATABASE)]"

# Constraints
sta::redirect_string_begin
read_constraints
set messages [sta::redirect_string_end]
set unmatched {}
foreach line [split $messages \n] {
  if {[regexp {WARNING STA-\d+\].*(not found|does nothing|matched no|empty)} $line]} {
    lappend unmatched [string trim $line]
  }
}
verdict constraints_match [expr {[llength $unmatched] == 0}] "[llength $unmatched] unmatched: [lrange $unmatched 0 2]"

set report $build_dir/reports/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set warnings {}
foreach line [split [exec cat $report] \n] {
  if {[regexp {^Warning: (.*)} $line -> text]} {
    lappend warnings $text
  }
}
verdict constrained [expr {[llength $warnings] == 0}] "[join $warnings {; }] (details in reports/check_setup.txt)"

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set faults {}
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend blocks $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] outside the core"
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {[$inst getOrigin] ne "" && ([lindex [$inst getOrigin] 0] % $grid || [lindex [$inst getOrigin] 1] % $grid)} {
    lappend faults "[$inst getName] off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $blocks]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
    set a [[lindex $blocks $i] getBBox]
    set b [[lindex $blocks $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[[lindex $blocks $i] getName] overlaps [[lindex $blocks $j] getName]"
    }
  }
}
verdict macros_legal [expr {[llength $faults] == 0}] "[llength $blocks] blocks, faults: [lrange $faults 0 4]"

# Supplies
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies_connected [expr {[llength $open] == 0}] "[llength $open] supply pins open: [lrange $open 0 4]"
# Cells that are not yet legalized sit off the rails, so before detailed
# placement only the grid itself is judged.
set legal [expr {![catch {check_placement} message]}]
foreach net {VPWR VGND} {
  if {$legal} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
  } else {
    set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  }
  verdict "grid_$net" $ok [expr {$ok ? "connected" : $message}]
}

puts "check_flow: $failures failed"
if {$failures > 0} {
  exit 1
}
