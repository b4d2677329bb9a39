set core_period 1017.25
source [file join [file dirname [info script]] bsc_flow.sdc]
