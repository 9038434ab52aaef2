set mode shift
set clk_period 50.0
set pclk_period 50.0
source [file join [file dirname [info script]] common.sdc]
