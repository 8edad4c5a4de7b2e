# Cells by band

proc cell_kind {inst} {
  set master [$inst getMaster]
  switch -glob -- [$master getType] {
    CORE_WELLTAP - ENDCAP* {
      return tap
    }
    CORE_TIE* {
      return tie
    }
    CORE_SPACER {
      return fill
    }
  }
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$lib_cell == ""} {
    return fill
  }
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    return repeater
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

# Count the cells of each kind in the bands, channels and end strips
proc band_table {} {
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles [$inst getBBox]
    }
  }
  set west [tcl::mathfunc::min {*}[lmap box $tiles {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $tiles {$box xMax}]]
  set bottom [[lindex $tiles 0] yMin]
  set top [[lindex $tiles 0] yMax]

  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $top} {
      set zone north_band
    } elseif {$y < $bottom} {
      set zone south_band
    } elseif {$x < $west || $x > $east} {
      set zone end_strips
    } else {
      set zone channels
    }
    dict incr counts "$zone [cell_kind $inst]"
  }

  set table [format "%-12s %8s %8s %8s %8s %8s %8s" zone register logic repeater tie tap fill]
  foreach zone {north_band south_band channels end_strips} {
    set line [format %-12s $zone]
    foreach kind {register logic repeater tie tap fill} {
      set value 0
      if {[dict exists $counts "$zone $kind"]} {
        set value [dict get $counts "$zone $kind"]
      }
      append line [format " %8d" $value]
    }
    append table \n $line
  }
  return $table
}
