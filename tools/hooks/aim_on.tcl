# Router aim with the coupling terms, every part stated

# Port delays are absolute budgets, so they take no growth with the period; fitted terms stay off as in the
# coupled estimate, and the layout parts stay off unless a coupled path asks for one
set_signoff_aim -coupling 2 -ports 0
set_signoff_parts -reset
set_signoff_parts -layout 0 -bare_ports 0 -follow_tree 0 -port_growth 0 -even_trees 0 -narrow_misses 0 \
    -block_copies 0 -clock_power 0 -tight_blocks 0 -solid_blocks 0 -timecheck_fences 0 -noise_cures 0 \
    -crosstalk_terms 1 -fitted_terms 0
puts "aim: [get_signoff_aim], parts [get_signoff_parts]"
