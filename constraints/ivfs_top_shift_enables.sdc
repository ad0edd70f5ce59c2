# Top shift enable

# Free scan_en, which the shift constraints read before this file hold at 1, so that flat
# timing and the views time it from its port. It reaches registers and outputs on both clocks,
# so it has its 4 ns budget against reg_clk too.
unset_case_analysis [get_ports scan_en]
set register_port [at_mean_arrival reg_clk]
set_input_delay {*}$register_port -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$register_port -min 0 -add_delay [get_ports scan_en]

# Time scan_en in each clock's domain against that clock's own budget. A change of scan_en
# must fall inside the budgets of both clocks, so its paths from one clock's edge into the
# other clock's registers are not real, and the one-period bound between the clocks would
# count the 4 ns budget into them.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
