set mode shift
source flow/mahlab_rx/eco.tcl
