source [file join [file dirname [info script]] tde_glcm.drive.sdc]
source [file join [file dirname [info script]] tde_glcm.views.sdc]
