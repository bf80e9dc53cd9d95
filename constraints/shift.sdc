set sdc_mode shift

source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
