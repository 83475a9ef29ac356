# Visalia-CQ top level, functional mode
set mode func
source [file join [file dirname [info script]] visalia_cq.sdc]
