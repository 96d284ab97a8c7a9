source [file join [file dirname [info script]] setup.tcl]
write_image [env_value STAGE place] 0.25
