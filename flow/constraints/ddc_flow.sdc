# Constraints for the physical flow: test_mode and scan_en stay free so that shift paths are repaired too
set ddc_mode flow
source flow/constraints/ddc_common.sdc
