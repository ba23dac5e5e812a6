set sdc_mode shift
source constraints/common.sdc
