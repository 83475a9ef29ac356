# Home bank partition, functional mode, B0 stepping
source [file join [file dirname [info script]] home_bank.func.sdc]
source [file join [file dirname [info script]] b0.sdc]
