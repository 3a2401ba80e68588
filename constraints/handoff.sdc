# Functional mode as func.sdc gives it, without the port drivers, for the
# block's timing views.
set ::port_drivers 0
source [file dirname [info script]]/func.sdc
