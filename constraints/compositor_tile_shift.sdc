set constraint_mode shift
source [file join [file dirname [info script]] compositor_tile.sdc]
