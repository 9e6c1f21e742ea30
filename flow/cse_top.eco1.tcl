# READ_STATUS busy fix (ECO 1)

set eco_name eco1

# Name the signals that the patch reads
# A register is named as in the RTL and read at the polarity asked for, through its own output or an inverter on it.
# A port is read through the buffers and inverters behind it.
set eco_signals {
  word_n  {register u_cfg_tx.job_word_q[17] inverted}
  busy_n  {register u_cfg_rx.busy_q inverted}
  valid_n {register u_cfg_tx.cfg_out_valid inverted}
  done_n  {register u_cfg_tx.out_done_q inverted}
  ready_n {port cfg_out_ready inverted}
}

# Find done_accepted in the transmitter
# done_accepted is cfg_out_valid && cfg_out_ready && out_done_q, which the netlist already builds inverted as one OR3.
set eco_found {
  accepted_n {OR3 {valid_n done_n ready_n}}
}

# Build the new busy bit from spares
# The loads read the busy bit inverted, as they read the register's QN, so the spares give
# !(job_word_q[17] && busy_q && !done_accepted). Each gate takes the nearest unused spare of its master, or the one
# named by a third word.
set eco_spares {
  status_busy   {NOR2x1 {A word_n B busy_n}}
  status_busy_n {NAND2x1 {A status_busy B accepted_n}}
}

# Move every functional load of job_word_q[17] to the new bit
# The scan input behind the register stays on its output, so the chain is unchanged.
set eco_moves {
  word_n status_busy_n
}

# Route the patch on M2 to M4
# The nets of the patch lie within a few microns, so the upper layers keep their masks.
set eco_layers {M2 M4}
