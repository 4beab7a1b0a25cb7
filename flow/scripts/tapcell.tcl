# Taps every 14 um along the rows; rows stop 2 um short of each macro
source $::env(FLOW_SCRIPTS)/plan.tcl
tapcell -distance [ddc_setting tap_distance] -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2
