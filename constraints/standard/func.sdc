# totana_psx functional mode at the standard grade (1.125 GHz)
set speed_grade standard
source [file join [file dirname [info script]] .. func.sdc]
