# ---------------------------------------------------------------------------
# channel_flow.sdc  Flow constraints for rfe_channel with scan_en free
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] ../../constraints/rfe_channel_func.sdc]

# scan_en is released in the flow, so that its net is built as a buffer tree
# like rst. It is constant in both sign-off modes, so it has no timing here.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# The resizer builds trees for wide nets (scan_en, rst, bank selects) only
# when a fanout limit asks for them. Its slew repair alone chains buffers.
set_max_fanout 24 [current_design]
