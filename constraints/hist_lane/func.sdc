set mode func
set period 13.333
source [file join [file dirname [info script]] common.sdc]
