# Wire RC, cells kept out of repair, and the constraints, once a design is linked
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops any drop
# analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)
# RVT is read only for the port drivers of the constraints
set_dont_use [get_lib_cells */*_ASAP7_75t_R]

if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  read_sdc $::env(SDC_FILE)
}
