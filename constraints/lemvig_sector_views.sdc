# Sector partition, for writing its timing views

# The views leave out the port drivers of the other modes: the tool that
# writes them counts a driver into every arc, which the top would then see
# twice. One view is written for each corner, each in a session of its own.
create_clock -name core_clk -period 12.5 [get_ports clk]

source constraints/lemvig_sector_common.sdc
source constraints/lemvig_sector_ports.sdc
