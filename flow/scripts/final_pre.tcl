# the platform gives M8 and M9 no resistance, which stops the drop analysis; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# supply pins for a database routed before global routing made them
source [file join [file dirname [info script]] supply_pins.tcl]
