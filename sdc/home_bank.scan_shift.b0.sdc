# Home bank partition, scan shift mode, B0 stepping
source [file join [file dirname [info script]] home_bank.scan_shift.sdc]
source [file join [file dirname [info script]] b0.sdc]
