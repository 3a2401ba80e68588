# The block's own mode, functional unless the view writer asks for shift,
# without the port drivers, for the block's timing views.
set ::port_drivers 0
if {[info exists ::handoff_mode] && $::handoff_mode eq "shift"} {
    source [file dirname [info script]]/shift.sdc
} else {
    source [file dirname [info script]]/func.sdc
}
