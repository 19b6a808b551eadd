# ==============================================================================
# global_route_pre.tcl : routing layers and constraints before global route
# ==============================================================================

source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] constraints.tcl]
