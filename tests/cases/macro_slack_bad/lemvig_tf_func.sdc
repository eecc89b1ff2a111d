# Bad case of the macro path check: the functional constraints with 3.0 ns
# more setup uncertainty, which no macro path can keep 1.0 ns of slack under
source constraints/lemvig_tf_func.sdc
set_clock_uncertainty -setup 3.375 [all_clocks]
