# Router timing with the coupling terms on

set_signoff_parts -reset
set_signoff_aim -coupling 2
set_signoff_parts -fitted_terms 0 -crosstalk_terms 1
puts "coupling: aim [get_signoff_aim], parts [get_signoff_parts]"
