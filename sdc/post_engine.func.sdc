# Post engine partition, functional mode
set mode func
source [file join [file dirname [info script]] partition.sdc]
