# Port budgets in the test modes: the tester drives and samples every port on clk_shift
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_shift]
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
