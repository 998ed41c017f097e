source [file join [file dirname [info script]] odn_tile_bad_ir.tcl]
