# Layout checks for continuous integration

set block [ord::get_db_block]
set failures {}

# Look for endpoints that no constraint times
check_setup -verbose -unconstrained_endpoints -no_clock > $build/checks.setup.rpt
set report [open $build/checks.setup.rpt]
set text [string trim [read $report]]
close $report
if {$text ne ""} {
  lappend failures "timing: [lindex [split $text \n] 0] (see checks.setup.rpt)"
}

# Hold every macro inside the core, placed, fixed, in a legal orientation and apart from the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend failures "no macro found"
}

# Find supply pins that are not on VDD or VSS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on $wanted"
      }
    }
  }
}

# Check that each supply grid is joined up, macros included
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build/checks.$net.rpt} message]} {
    lappend failures "supply $net: $message"
  }
}

# Fail on any finding
foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures]} {
  error "layout checks: [llength $failures] failures"
}
puts "layout checks: passed, [llength $macros] macros"
