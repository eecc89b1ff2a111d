# Bad case of the flat timing check: the partition's functional constraints
# with 1.0 ns more setup uncertainty, more than its setup slack
source constraints/lemvig_sector_func.sdc
set_clock_uncertainty -setup 1.375 [all_clocks]
