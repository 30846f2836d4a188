# Router timing with the coupling terms off

# Fitted terms stay off in both settings, so that the coupling terms alone separate them
set_signoff_parts -reset
set_signoff_aim -coupling 1
set_signoff_parts -fitted_terms 0
puts "coupling: aim [get_signoff_aim], parts [get_signoff_parts]"
