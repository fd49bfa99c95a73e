# ------------------------------------------------------------------
# views_unmatched.sdc : constraints naming a port that does not exist
# ------------------------------------------------------------------

# rejects: in_frame_sync

create_clock -name core_clk -period 8.51 [get_ports core_clk]

set_input_delay -clock core_clk -max 3.8 [get_ports in_data*]
set_input_delay -clock core_clk -max 3.8 [get_ports in_frame_sync]
