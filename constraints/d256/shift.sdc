set sdc_mode shift
source [file join [file dirname [info script]] humahuaca_256.sdc]
