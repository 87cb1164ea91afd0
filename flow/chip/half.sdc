set ::chip_mode half
source [file join [file dirname [info script]] func.sdc]
unset ::chip_mode

# coder boundary in half mode
set coder_inputs [get_pins {u_coder*/s_valid u_coder*/s_data* u_coder*/s_sof u_coder*/s_eol u_coder*/m_ready}]
set coder_outputs [get_pins {u_coder*/s_ready u_coder*/m_valid u_coder*/m_data* u_coder*/m_first u_coder*/m_last}]

# The top's registers that drive a coder's bus pins change only on master
# edges where clk_half falls, so the coder never samples them on the edge
# they move (the chip bench checks this at every coder edge). Hold is taken
# against the next master edge.
set_multicycle_path -hold 1 -start -from [get_clocks clk] -to $coder_inputs

# The top takes a coder's bus pins only on master edges where clk_half rises
# (transfers need the phase enable), so a word launched by clk_half has two
# master periods to arrive.
set_multicycle_path -setup 2 -end -from [get_clocks clk_half] -through $coder_outputs -to [get_clocks clk]
set_multicycle_path -hold 1 -end -from [get_clocks clk_half] -through $coder_outputs -to [get_clocks clk]
