set mode func
set clk_period 13.333
set pclk_period 40.0
source [file join [file dirname [info script]] common.sdc]
