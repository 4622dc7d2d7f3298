set mode bist
set previous_stage shift
source flow/mahlab_rx/test_mode.tcl
