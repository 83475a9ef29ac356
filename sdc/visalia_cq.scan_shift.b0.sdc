# Visalia-CQ top level, scan shift mode, B0 stepping
source [file join [file dirname [info script]] visalia_cq.scan_shift.sdc]
source [file join [file dirname [info script]] b0.sdc]
