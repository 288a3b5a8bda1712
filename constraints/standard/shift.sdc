# totana_psx scan shift mode at the standard grade
set speed_grade standard
source [file join [file dirname [info script]] .. shift.sdc]
