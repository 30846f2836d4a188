# Router timing without any aim

set_signoff_parts -reset
set_signoff_aim -off
puts "coupling: aim off, parts [get_signoff_parts]"
