# Post engine partition, scan shift mode, B0 stepping
source [file join [file dirname [info script]] post_engine.scan_shift.sdc]
source [file join [file dirname [info script]] b0.sdc]
