# memory BIST is started by a register over APB, with the test pins low as in functional use
source [file join [file dirname [info script]] tde_top.func.sdc]
