set sdc_mode func
source [file join [file dirname [info script]] humahuaca_256.sdc]
