# Functional mode at 1.125 GHz for the timing views

# Read the functional mode without its boundary drivers. A driving cell on a
# clock port goes into every arc of a written model, and the top counts its
# own driver again.
rename set_driving_cell boundary_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. func_fast.sdc]
rename set_driving_cell {}
rename boundary_driving_cell set_driving_cell
