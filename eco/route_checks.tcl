# Router report checks of the ECOs

# List the die outline's edges that do not lie on its bounding box, in microns: the notch's
# edges on the L-shaped top, none on a rectangle
proc notch_edges {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  set edges {}
  foreach from $points to [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $from x0 y0
    lassign $to x1 y1
    if {$x0 == $x1 && ($x0 == $low_x || $x0 == $high_x)} continue
    if {$y0 == $y1 && ($y0 == $low_y || $y0 == $high_y)} continue
    lappend edges [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $units} }]
  }
  return $edges
}

# Tell whether a box in microns lies within 0.5 um of one of the given edges
proc at_edges {box edges} {
  lassign $box x0 y0 x1 y1
  foreach edge $edges {
    lassign $edge ex0 ey0 ex1 ey1
    if {$x1 >= min($ex0, $ex1) - 0.5 && $x0 <= max($ex0, $ex1) + 0.5 &&
        $y1 >= min($ey0, $ey1) - 0.5 && $y0 <= max($ey0, $ey1) + 0.5} { return 1 }
  }
  return 0
}

# Read the router's own report: the violation count and each violation's box in microns. The
# router reports a spacing violation between every pin on the notch's edges and the notch,
# which it takes for an obstruction and which no wire mends; those are counted apart.
proc route_violations {report} {
  set count 0
  set notch 0
  set listed 0
  set boxes {}
  set edges [notch_edges]
  set source [open $report]
  foreach line [split [read $source] \n] {
    set line [string trim $line]
    if {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
      if {[at_edges [list $x0 $y0 $x1 $y1] $edges]} {
        incr notch
      } else {
        incr count
        lappend boxes [list $x0 $y0 $x1 $y1]
      }
    } elseif {[string match "bbox*" $line]} {
      error "route check: cannot read the line '$line' of $report"
    }
    if {[string match "violation type:*" $line]} { incr listed }
  }
  close $source
  if {$listed != $count + $notch} {
    error "route check: $report lists $listed violations but gives $count + $notch boxes"
  }
  return [list $count $boxes $notch]
}

# Route in detail. Where a changed cell sits among full tracks its pins can stay open, so
# destroy the signal wires of every standard cell within 2.5 um of each violation and route
# again, three times at most. Clock nets keep their wires. Returns the violations left and
# those at the notch's edges.
proc route_in_detail {report top_layer pin_vias label} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set attempt 0
  while 1 {
    detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer {*}$pin_vias -output_drc $report -verbose 1
    lassign [route_violations $report] violations boxes notch
    puts "$label: $violations violations left, and $notch at the notch's edges"
    if {$violations == 0 || $attempt == 3} { return [list $violations $notch] }
    incr attempt
    set opened {}
    foreach box $boxes {
      lassign [lmap value $box { expr {round($value * $units)} }] x0 y0 x1 y1
      set reach [expr {round(2.5 * $units)}]
      foreach inst [$block getInsts] {
        if {![string match CORE* [[$inst getMaster] getType]]} { continue }
        set bounds [$inst getBBox]
        if {[$bounds xMax] < $x0 - $reach || [$bounds xMin] > $x1 + $reach ||
            [$bounds yMax] < $y0 - $reach || [$bounds yMin] > $y1 + $reach} { continue }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend opened $net
          }
        }
      }
    }
    puts "$label: routing [llength [lsort -unique $opened]] nets around the violations again"
  }
}
