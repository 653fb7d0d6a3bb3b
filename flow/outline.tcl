# the outline is a box W x H with W = 1.5 H, less its northeast corner of 0.4 W by 0.5 H
# sizes are worked out in nm on the 54 nm site and on pairs of 270 nm rows, then given in um

proc snap {nm step} {
    expr {int(round(double($nm) / $step)) * $step}
}

proc um {nm} {
    expr {$nm / 1000.0}
}

set width_nm [snap [expr {$::env(ARNO_WIDTH) * 1000.0}] 54]
set height_nm [snap [expr {$width_nm / 1.5}] 540]
set notch_x_nm [snap [expr {0.6 * $width_nm}] 54]
set notch_y_nm [expr {$height_nm / 2}]

# four rows between die and core leave room for the pins
set margin_nm 1080

set die_width [um $width_nm]
set die_height [um $height_nm]
set notch_x [um $notch_x_nm]
set notch_y [um $notch_y_nm]
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]

set core_left [um $margin_nm]
set core_bottom [um $margin_nm]
set core_right [um [expr {$width_nm - $margin_nm}]]
set core_top [um [expr {$height_nm - $margin_nm}]]
set core_notch_x [um [expr {$notch_x_nm - $margin_nm}]]
set core_notch_y [um [expr {$notch_y_nm - $margin_nm}]]
set core_polygon [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]

# middle of the west arm
set west_middle_x [um [expr {$notch_x_nm / 2}]]
set west_middle_y [um $notch_y_nm]

proc over_outline {x1 y1 x2 y2} {
    global die_width die_height notch_x notch_y
    if {$x1 < 0 || $y1 < 0 || $x2 > $die_width || $y2 > $die_height} { return 0 }
    expr {$x2 <= $notch_x || $y2 <= $notch_y}
}
