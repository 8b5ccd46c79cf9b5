source [file join [file dirname [info script]] hold_causes.tcl]
set ::hold_before [hold_instance_names]
