source constraints/odn_tile/func.sdc

# The flow leaves the shift enable free, so that repair buffers its fanout
# and fixes hold on the chains. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# scan_mode is held in every sign-off mode, but a case analysis here hides
# its net from slew repair: routed, the SE pins of the 16 B-word clock gates
# on one of its buffers saw 336 ps at SS. It is left free, with a bound of
# 6 ns that no repair works on, as the top bounds its shift enable.
unset_case_analysis [get_ports scan_mode]
set_max_delay 6000 -from [get_ports scan_mode]

# The flow's repair reads Liberty's slew limits, which are looser than the
# specification's 320 ps; 280 ps leaves room for the routed wires.
set_max_transition 280 [current_design]
