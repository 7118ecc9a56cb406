source [file join [file dirname [info script]] long_nets.tcl]

# global routing and its repairs take the wire values fitted to sign-off's extraction, after the weak
# drivers were chosen on the placement estimate that their slew limit was set against
source [file join [file dirname [info script]] rc.tcl]
