set sdc_mode func

source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
