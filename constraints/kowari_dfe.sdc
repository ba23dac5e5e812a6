set sdc_mode flow
source constraints/common.sdc
