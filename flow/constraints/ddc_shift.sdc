# Sign-off constraints, scan shift mode
set ddc_mode shift
source flow/constraints/ddc_common.sdc
