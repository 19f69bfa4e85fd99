# outline and placement grid of a block

source [file join [file dirname [info script]] spares.tcl]

# area of the block's instances in um2, each register counted at its scan twin's size, spare cells
# left out
proc block_area {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} continue
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
}

# core width and height in um for an area at a utilization, height over width as given, on the site grid
proc core_outline {area utilization aspect site_name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  set core [expr {$area / $utilization}]
  set width [expr {sqrt($core / $aspect)}]
  set width [expr {round($width / $site_width) * $site_width}]
  set height [expr {round($core / $width / $row_height) * $row_height}]
  return [list $width $height $site_width $row_height]
}

# a point snapped to the nearest site of the rows, and down to a row
proc snap_to_rows {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set origin [$row getOrigin]
  set step_x [$site getWidth]
  set step_y [$site getHeight]
  set ox [lindex $origin 0]
  set oy [lindex $origin 1]
  set sx [expr {$ox + int(round(($x * $dbu - $ox) / double($step_x))) * $step_x}]
  set sy [expr {$oy + int(floor(($y * $dbu - $oy) / $step_y)) * $step_y}]
  return [list [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]]
}
