# Router aim off before the final database

set_signoff_parts -reset
set_signoff_aim -off
if {[get_signoff_aim] ne ""} {
    error "aim: still on ([get_signoff_aim])"
}
puts "aim: off, parts [list [get_signoff_parts]]"
