source [file join [file dirname [info script]] common.tcl]

foreach lef $lefs {
    read_lef $lef
}
read_timing_views
read_verilog $::env(NETLIST)
link_design $top
read_constraints $flow_sdc
set_wire_values

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc units {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# core size from the scan netlist's cell area and the macros at the planned utilization
set flops [dict create {*}$scan_twins]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $flops [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $flops [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set tile_master [[ord::get_db] findMaster $macro_2p]
set bank_master [[ord::get_db] findMaster $macro_1p]
set width_2p [microns [$tile_master getWidth]]
set height_2p [microns [$tile_master getHeight]]
set width_1p [microns [$bank_master getWidth]]
set height_1p [microns [$bank_master getHeight]]
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_master $found
    }
}
set row_height [microns [$site_master getHeight]]
set site_width [microns [$site_master getWidth]]

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]

# the rows of macros bound the outline from below
set least_height [expr {2 * $height_2p + 2 * $height_1p + $back_to_back + 2 * $band_a}]
set least_width [expr {$west_open + 4 * $width_2p + 2 * $bank_gap + $sample_gap + $halo}]
if {$core_height < $least_height || $core_width < $least_width} {
    puts "floorplan: [format %.0f $core_width] x [format %.0f $core_height] um is too small for the macro rows, widened"
    set core_height [expr {max($core_height, $least_height)}]
    set core_width [expr {max($core_width, $least_width, $core_height * $aspect)}]
}
set core_height [snap $core_height $row_height]
set core_width [snap $core_width $site_width]
if {[llength $core_outline]} {
    puts [format "floorplan: outline held at %s um, where the cells ask for %.2f x %.2f" [join $core_outline " x "] $core_width $core_height]
    lassign $core_outline core_width core_height
}
initialize_floorplan -die_area "0 0 $core_width $core_height" -core_area "0 0 $core_width $core_height" -site $site
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2 with scan flops, macros %.0f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch $track_pitch_x -y_offset 0.0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros by master; copies of one buffer share a name pattern apart from their indexes
proc macro_groups {master} {
    set groups {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [$inst getName]
        dict lappend groups [regsub -all {[0-9]+} $name #] $name
    }
    dict map {pattern names} $groups { lsort -dictionary $names }
}
set two_port [dict values [macro_groups $macro_2p]]
set tile_buffer [lindex [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $two_port] 0]
set symbol_buffer [lindex [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $two_port] 1]
set bank_groups [macro_groups $macro_1p]
set banks [concat {*}[lmap pattern [lsort -dictionary [dict keys $bank_groups]] { dict get $bank_groups $pattern }]]
if {[llength $tile_buffer] != 4 || [llength $symbol_buffer] != 2 || [llength $banks] != 8} {
    error "floorplan: expected 4 tile buffer, 2 symbol buffer and 8 covariance macros, found\
        [llength $tile_buffer], [llength $symbol_buffer] and [llength $banks]"
}

proc place {name x y orientation} {
    set x [snap $x $::site_width]
    place_macro -macro_name $name -location "$x $y" -orientation $orientation -exact
    set inst [$::block findInst $name]
    $inst setPlacementStatus FIRM
    return [$inst getBBox]
}

# north row: tbuf0, tbuf1, sample gap, tbuf2, tbuf3, pins south
set north_y [expr {$core_height - $height_2p}]
set x $west_open
set north_row {}
foreach name $tile_buffer gap [list $bank_gap $sample_gap $bank_gap 0] {
    lappend north_row [place $name $x $north_y R0]
    set x [expr {$x + $width_2p + $gap}]
}
set sample_left [microns [[lindex $north_row 1] xMax]]
set sample_right [microns [[lindex $north_row 2] xMin]]

# bank rows back to back: cov0 to cov3 pins north over band A, cov4 to cov7 pins south over band B
set upper_y [expr {$north_y - $band_a - $height_1p}]
set lower_y [expr {$upper_y - $back_to_back - $height_1p}]
set upper_row {}
set lower_row {}
for {set i 0} {$i < 4} {incr i} {
    set x [expr {$west_open + $i * ($width_1p + $bank_gap)}]
    lappend upper_row [place [lindex $banks $i] $x $upper_y MX]
    lappend lower_row [place [lindex $banks [expr {$i + 4}]] $x $lower_y R0]
}
set banks_left [microns [[lindex $upper_row 0] xMin]]
set banks_right [microns [[lindex $upper_row end] xMax]]

# south row: sbuf0, symbol gap, sbuf1, pins north, centred under the banks
set centre [expr {($banks_left + $banks_right) / 2}]
set south_row [list [place [lindex $symbol_buffer 0] [expr {$centre - $symbol_gap / 2 - $width_2p}] 0 MX]]
lappend south_row [place [lindex $symbol_buffer 1] [expr {$centre + $symbol_gap / 2}] 0 MX]
set symbol_left [microns [[lindex $south_row 0] xMax]]
set symbol_right [microns [[lindex $south_row 1] xMin]]

# every macro inside the core, on the grid and apart from the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: [$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps another macro"
        }
    }
    lappend placed $box
}

# keep-outs: rows give way to the halos, the back-to-back gap holds no cells
cut_rows -halo_width_x $halo -halo_width_y $halo
odb::dbBlockage_create $block [units $banks_left] [units [expr {$lower_y + $height_1p}]] [units $banks_right] [units $upper_y]

# soft blockages where a bank gap opens into a band, past the halos
proc mouths {row toward} {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        if {[microns [expr {[$right xMin] - [$left xMax]}]] > $::bank_gap + 1} continue
        set x0 [expr {[$left xMax] - [units $::halo]}]
        set x1 [expr {[$right xMin] + [units $::halo]}]
        if {$toward eq "north"} {
            set y0 [expr {[$left yMax] + [units $::halo]}]
            set y1 [expr {$y0 + [units $::mouth_depth]}]
        } else {
            set y1 [expr {[$left yMin] - [units $::halo]}]
            set y0 [expr {$y1 - [units $::mouth_depth]}]
        }
        [odb::dbBlockage_create $::block $x0 $y0 $x1 $y1] setSoft
    }
}
mouths $north_row south
mouths $upper_row north
mouths $lower_row south

# Pins stand where the chip has wired them since release 1.0: samples north in the sample gap,
# symbols south in the symbol gap clear of the TopMetal1 straps' via stacks, the rest west. The
# table is release 1.2's, so that a new netlist keeps the abstract, which the pin placer would
# otherwise rearrange.
set pin_table [open [file join [file dirname [info script]] pins.tsv]]
set placed_pins 0
foreach line [split [read $pin_table] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] name layer x y width height
    place_pin -pin_name $name -layer $layer -location "$x $y" -pin_size "$width $height"
    incr placed_pins
}
close $pin_table
if {$placed_pins != [llength [get_ports *]]} {
    error "floorplan: the pin table places $placed_pins of [llength [get_ports *]] ports"
}

report_design_area
save_stage floorplan
