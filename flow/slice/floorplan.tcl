# Slice floorplan, drawn for slice 0: north-west in the block, placed R0, spine to the east
source flow/common/platform.tcl
set_thread_count 4
set build build/rfc_slice

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $build/synth.v
link_design rfc_slice
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area, counting every flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQNx* [$master getName]]} {
    set master [$db findMaster [string map {DFFHQN SDFH} [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core at 56% utilization, about 1.1 times as tall as wide. Its height is an odd
# number of half pitches of the M6 straps (2.7 um, see pdn.tcl), so the strap pattern
# is symmetric under MX, and at least 89.1 um for the two line buffers and their halos.
set utilization 0.56
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set half_pitch 2.7
set half_pitches [expr {2 * round((sqrt($core_area * 1.1) / $half_pitch - 1) / 2) + 1}]
set core_height [expr {max($half_pitches, 33) * $half_pitch}]
# The width is a whole number of sites (0.054 um) and of M5 tracks (0.048 um)
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]

# A 1.35 um margin makes the die height a multiple of 5.4 um, the M6 strap pitch, so
# slices stacked at a multiple of 5.4 um (channel 0 or 5.4 um) keep their straps on
# one M8 pitch in every orientation.
set margin 1.35
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Pins on the spine edge, north to south: the north buses at the north end, the south
# buses at the south end, and clock, hold and test controls last, nearest the middle
# of the block (slice 2, placed MX, has them at its north end). The reset stands
# between the two ready outputs, which it gates directly. Bus bits run from 0 at the
# north. Pins alternate between M4 and M6, 2 um clear of the corners.
set pin_order {
  north_rsp_valid north_rsp_tag* north_rsp_data*
  north_rd_valid north_rd_tag* north_rd_addr* north_rd_ready
  core_rst_n
  north_wr_ready north_wr_valid north_wr_first north_wr_last north_wr_addr* north_wr_data*
  event_* scan_in* scan_out*
  south_ret_valid south_ret_tag* south_ret_data*
  south_rd_valid south_rd_ready south_rd_tag* south_rd_addr*
  south_wr_valid south_wr_ready south_wr_addr* south_wr_data*
  scan_en test_mode hold core_clk
}
set port_names [lmap bterm [$block getBTerms] { $bterm getName }]
set pins {}
foreach pattern $pin_order {
  foreach name [lsort -dictionary [lsearch -all -inline -glob $port_names $pattern]] {
    if {$name ni $pins} {
      lappend pins $name
    }
  }
}
set unplaced {}
foreach name $port_names {
  if {$name ni $pins} {
    lappend unplaced $name
  }
}
if {[llength $unplaced]} {
  error "Ports missing from the pin order: $unplaced"
}

set pin_top [expr {$die_height - 2.0}]
set pin_step [expr {($die_height - 4.0) / ([llength $pins] - 1)}]
set index 0
foreach name $pins {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set size [expr {$layer eq "M4" ? {0.2 0.024} : {0.2 0.032}}]
  place_pin -pin_name $name -layer $layer -pin_size $size -force_to_die_boundary \
    -location [list $die_width [expr {$pin_top - $index * $pin_step}]]
  incr index
}
puts [format "Floorplan: %d pins on the east edge, %.3f um apart" [llength $pins] $pin_step]

# Macros by master
set line_buffers {}
set reorder_buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend line_buffers [$inst getName] }
    fakeregfile_128x64 { lappend reorder_buffers [$inst getName] }
  }
}
set line_buffers [lsort $line_buffers]
if {[llength $line_buffers] != 2 || [llength $reorder_buffers] != 1} {
  error "Expected two fakeram_256x64 and one fakeregfile_128x64, found $line_buffers $reorder_buffers"
}

# Line buffers stacked on the west edge, flush with the core and centred on its
# height. Their pins lie on the macro's west edge, so MY turns them east to the logic.
# A macro's y stays on the 0.048 um M4 grid, so its pins land on M4 tracks.
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set stack_y [expr {floor(($core_y0 + ($core_height - 84.0) / 2) / 0.048) * 0.048}]
# The two stand one M4 track apart: abutted, the upper one's lowest pin lies 0.048 um
# from the lower one's M4 obstruction, and the wide-metal spacing rule wants 0.072 um.
foreach name $line_buffers {
  place_macro -macro_name $name -orientation MY -location [list $core_x0 $stack_y]
  set stack_y [expr {$stack_y + 42.048}]
}

# Reorder buffer flush with the north edge, its east side a quarter of the width in
# from the spine edge, pins turned east by MY to face the decoder and the read ports
set reorder_x [expr {round(($core_x1 - $core_width / 4 - 8.36 - $core_x0) / 0.054) * 0.054 + $core_x0}]
set reorder_y [expr {floor(($core_y1 - 33.6) / 0.048) * 0.048}]
place_macro -macro_name [lindex $reorder_buffers 0] -orientation MY -location [list $reorder_x $reorder_y]

# Rows cut around the macros with a halo, and taps at both ends of every row and 50 um
# apart along it, offset by 25 um in alternate rows, so no cell lies over 25 um from a
# tap of its well (the kit allows 30)
set halo_x 2.16
set halo_y 1.08
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Macro check: fixed on the manufacturing grid, inside the core, apart from each other,
# and no row within the halo
set core [$block getCoreArea]
set grid [[$db getTech] getManufacturingGrid]
set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed] || [$inst getOrient] ne "MY"} {
    error "$name is [$inst getPlacementStatus] [$inst getOrient], not fixed in MY"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "$name lies off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] - $halo_x_dbu < [$row_box xMax] && [$row_box xMin] < [$box xMax] + $halo_x_dbu
        && [$box yMin] - $halo_y_dbu < [$row_box yMax] && [$row_box yMin] < [$box yMax] + $halo_y_dbu} {
      error "[$row getName] runs within the halo of $name"
    }
  }
  puts [format "Floorplan: %s %s at (%.3f, %.3f)" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

write_db $build/1_floorplan.odb
