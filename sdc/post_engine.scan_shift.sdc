# Post engine partition, scan shift mode
set mode scan_shift
source [file join [file dirname [info script]] partition.sdc]
