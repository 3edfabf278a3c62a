# Macro placement, found by master and by name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks [dict create]
set fetch_macros {}
set compressor_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $line_macro} {
        if {![regexp {bank\D*(\d+)} $name -> index]} {
            error "line store macro $name carries no bank number"
        }
        dict set banks $index $inst
    } elseif {$master eq $col_macro} {
        if {[string match *comp* $name]} {
            lappend compressor_macros $inst
        } else {
            lappend fetch_macros $inst
        }
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "expected line store banks 0 to 7, found [lsort [dict keys $banks]]"
}
if {[llength $fetch_macros] != 2 || [llength $compressor_macros] != 2} {
    error "expected two collocated fetch and two compressor macros"
}

# Snap x to the site width and y to the rows
proc snap {value origin step} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

proc place_on_grid {inst x y orientation} {
    set x [snap $x 0 0.48]
    set y [snap $y 0 3.78]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set line_width [expr {[[[ord::get_db] findMaster $line_macro] getWidth] / double($dbu)}]
set line_height [expr {[[[ord::get_db] findMaster $line_macro] getHeight] / double($dbu)}]
set col_width [expr {[[[ord::get_db] findMaster $col_macro] getWidth] / double($dbu)}]

# Bank strips: bank n + 4 mirrors bank n across the middle band
set west_x [expr {$core_margin + $bank_edge_margin}]
set east_x [expr {$die_width - $core_margin - $bank_edge_margin - $line_width}]
set row_a [expr {$die_height - $core_margin - $north_band - $line_height}]
set row_b [expr {$row_a - $bank_channel - $line_height}]
set row_d $lower_group_bottom
set row_c [expr {$row_d + $line_height + $bank_channel}]
foreach {index x y orientation} [list \
        0 $west_x $row_a R0  1 $east_x $row_a R0 \
        2 $west_x $row_b MX  3 $east_x $row_b MX \
        6 $west_x $row_c R0  7 $east_x $row_c R0 \
        4 $west_x $row_d MX  5 $east_x $row_d MX] {
    place_on_grid [dict get $banks $index] $x $y $orientation
}

# Collocated macros: fetch L0 and L1 in the west half, compressor stages in the east
set fetch_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $fetch_macros]
set compressor_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $compressor_macros]
set x0 [expr {$core_margin + $col_edge_margin}]
set x1 [expr {$x0 + $col_width + $col_pair_gap}]
set x3 [expr {$die_width - $core_margin - $col_edge_margin - $col_width}]
set x2 [expr {$x3 - $col_pair_gap - $col_width}]
foreach inst [concat $fetch_macros $compressor_macros] x [list $x0 $x1 $x2 $x3] {
    place_on_grid $inst $x $col_row_bottom R0
}

# Halos keep cells off the macro edges
foreach inst [concat [dict values $banks] $fetch_macros $compressor_macros] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
