set mode shift
set previous_stage hold
source flow/mahlab_rx/test_mode.tcl
