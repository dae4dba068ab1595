# Wire and via parasitics for every stage of the flow
#
# The platform's RC settings give the layers' and the estimates' values, and
# write a tenth of the kit's via resistance into the database's cut layers.
# The cut layers are then set from the technology LEF (flow/cut_resistance.tcl),
# so that the tree's balancing, the repairs and the ECO's extraction take the
# vias as sign-off does. Sourced after the database is read.

source $::env(PLATFORM_RC)
source [file join [file dirname [info script]] cut_resistance.tcl]
