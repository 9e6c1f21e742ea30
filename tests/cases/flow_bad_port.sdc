# Slice constraints naming a missing port

create_clock -name clk -period 888.89 [get_ports clk]
set_output_delay -clock clk -max 250 [get_ports drain_spare]
