set sdc_mode bist

source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
