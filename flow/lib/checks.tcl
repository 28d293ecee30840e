# Stage checks that stop the flow

# Stops on an unconstrained endpoint, an unclocked register, a port without
# a delay or a loop. The listing goes to the report.
proc check_constraints {report} {
  set clean [check_setup -verbose > $report]
  if {!$clean} {
    error "constraints are incomplete, see $report"
  }
}

# Stops on a supply net that is not one connected grid, or a supply pin left off it.
proc check_supplies {nets} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}

# Stops on a macro that is off the placement grid or outside the core.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      error "macro [$inst getName] is off the site grid"
    }
  }
}
