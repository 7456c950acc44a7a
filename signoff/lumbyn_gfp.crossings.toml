# Local Fault flags, ahead of the shared crossings so that they take these
# flip-flops: each client's hunt state and the core reset into clk_cli
[[crossing]]
scheme = "synchroniser"
from = ["u_hunt.state"]
to = ["lf_in_sync_meta"]
reason = "each client's in_sync bit into two flip-flops on clk_cli, lf_in_sync_meta and lf_out_of_sync, the second holding the inverse"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rst_core.stages[1]"]
to = ["lf_core_rst_meta"]
reason = "the core reset, set by rst_core_n without clk_core edges, into two flip-flops on clk_cli, lf_core_rst_meta and lf_core_up, the second holding the inverse"
