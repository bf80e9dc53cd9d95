set sdc_mode capture

source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
