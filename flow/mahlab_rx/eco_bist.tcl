set mode bist
source flow/mahlab_rx/eco.tcl
