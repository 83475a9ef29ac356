# Visalia-CQ top level, functional mode, B0 stepping
source [file join [file dirname [info script]] visalia_cq.func.sdc]
source [file join [file dirname [info script]] b0.sdc]
