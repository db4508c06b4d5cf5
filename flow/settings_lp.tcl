# lbuf_lp flow settings

# Read after flow/settings.tcl, whose values hold unless they are set again here

# Four threads, so that the revision's runs repeat on a machine shared with other builds
set threads 4

# Synthesis
# Clock gates on every load enable that at least eight flip-flops share. A gate on a
# smaller bank, with its latch and its own clock net, costs more than the bank's clock
# pins save.
set synth_clock_gate_min_bits 8
# Registers whose load enable is high in most cycles of their clock keep their
# multiplexers: a gate and its buffers there cost more than the clock pins save. In the
# workload the read slot, the stage flags and fill control's write data and address load
# in 100%, 100% and 73% of the cycles of their clock (43.6% of clk_core under the write
# root gate, open 59.9%), and with gates they took 0.096, 0.069 and 0.104 mW more than
# the base's registers on the layout of commit 5a3cf06.
set synth_clock_gate_except {
  u_load_unit.a_enable* u_load_unit.p_word* u_load_unit.p_enable*
  u_load_unit.a_valid* u_load_unit.a_push* u_load_unit.a_end* u_load_unit.line_open*
  u_load_unit.reads_left* u_load_unit.s_valid* u_load_unit.s_push* u_load_unit.s_end*
  u_load_unit.s_enable* u_load_unit.c_valid* u_load_unit.c_push* u_load_unit.m_valid*
  u_load_unit.m_push*
  u_fill_ctrl.write_data* u_fill_ctrl.write_address*
}

# The revision goes into today's chip at today's budgets, so the flow needs no targets
# of its own on the north ports
set flow_targets {}

# Clock tree
# Leaves of seven sinks keep one pin of Liberty's fanout limit free for a later fix
set cts_leaf_size 7

# Clock gates of the RTL are the wrapper's cell; every other gate came from synthesis.
# A bank of more than five flip-flops behind such a gate takes leaf buffers of at most
# seven sinks each.
set rtl_gate_pattern *.u_cell
set gated_direct_limit 5
set gated_leaf_size 7
set gated_leaf_cell sg13g2_buf_2

# Placement
# Slew target of the repair at placement. The base's 0.75 ns kept the strip controls
# in time against the flow's tighter north port targets, which this revision does not
# carry; 1.0 ns takes out slew buffers that only add power.
set place_max_slew 1.0

# Repair after the tree
# Setup slack beyond 0.4 ns goes back as smaller cells. The margin covers the routing
# and extraction that follow: in the first layout of this revision the worst path lost
# 0.33 ns from the tree to the final layout.
set power_recovery_margin 0.4
