# ============================================================================
# setup.tcl : shared procedures of the ofmt flow
# ============================================================================

proc to_dbu { microns } {
  set block [ord::get_db_block]
  return [expr { round($microns * [$block getDbUnitsPerMicron]) }]
}

proc to_um { dbu } {
  set block [ord::get_db_block]
  return [expr { double($dbu) / [$block getDbUnitsPerMicron] }]
}

# Instances of masters whose name matches a glob pattern
proc insts_of_master { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc macro_insts { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found $inst
    }
  }
  return $found
}

# Row buffer macros keyed by bank and line, from names ending in _b<b>_l<l>
proc row_buffer_macros { } {
  set macros [dict create]
  foreach inst [macro_insts] {
    if { [regexp {_b([0-9]+)_l([0-9]+)\.} [$inst getName] -> bank line] } {
      dict set macros $bank $line $inst
    }
  }
  return $macros
}

# Macros with no bank and line in their name (the context RAM)
proc other_macros { } {
  set found {}
  foreach inst [macro_insts] {
    if { ![regexp {_b[0-9]+_l[0-9]+\.} [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# Side of a macro's signal pins in its placed orientation
proc macro_pin_side { inst } {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] } {
      incr west
    } else {
      incr east
    }
  }
  if { $west > 0 && $east == 0 } {
    return west
  } elseif { $east > 0 && $west == 0 } {
    return east
  }
  return mixed
}

proc report_file { name } {
  file mkdir $::env(REPORTS_DIR)
  return [open [file join $::env(REPORTS_DIR) $name] w]
}
