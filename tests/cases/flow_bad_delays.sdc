# Slice constraints without the update input delays

source constraints/cse_slice.func.sdc
unset_input_delay -clock clk [get_ports {upd_valid upd_index[*] upd_bytes[*] upd_packets[*]}]
