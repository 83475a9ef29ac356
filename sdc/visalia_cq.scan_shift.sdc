# Visalia-CQ top level, scan shift mode
set mode scan_shift
source [file join [file dirname [info script]] visalia_cq.sdc]
