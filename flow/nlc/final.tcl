# Final report settings

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). The resistances are the extraction rules', the capacitance is M7's.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# ORFS deletes every routing obstruction before it writes the final DEF, and
# stops at those that OpenROAD keeps over the notch of the polygonal die
# (ODB-1111). Those are left in place.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
        odb::dbObstruction_destroy_any $obstruction
    }
}
