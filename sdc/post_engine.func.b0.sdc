# Post engine partition, functional mode, B0 stepping
source [file join [file dirname [info script]] post_engine.func.sdc]
source [file join [file dirname [info script]] b0.sdc]
