# Wire RC for parasitic estimates, per corner

source $::env(PLATFORM_DIR)/setRC.tcl

# Layer capacitance
# The kit's values come from designs with a nearly empty Metal5 (0.086 fF/um, about the ground part
# alone). Here Metal5 carries the grid straps and the long routes, and extraction of route-05 gives
# 0.185 fF/um on it. These nominal values are fitted to that extraction per global-route um, and
# scaled by corner as the extraction is.
set layer_capacitance {Metal2 1.45E-04 Metal3 1.64E-04 Metal4 1.61E-04 Metal5 1.85E-04}
set layer_resistance {Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04}
foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    foreach {layer capacitance} $layer_capacitance {
        set_layer_rc -corner $corner -layer $layer -resistance [dict get $layer_resistance $layer] \
            -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.70E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.74E-04 * $scale}]
}
