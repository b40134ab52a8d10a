# after global placement: the chains first, then the spare cells, which stay off them
source [file join [file dirname [info script]] scan.tcl]
source $::env(SPARE_TCL)
