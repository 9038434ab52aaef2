set mode capture
set period 50.0
source [file join [file dirname [info script]] common.sdc]
