# Sign-off constraints, mission mode
set ddc_mode func
source flow/constraints/ddc_common.sdc
