# Stop where the database still holds the router's aim

if {[get_signoff_aim] ne ""} {
    error "aim: the database holds the aim [get_signoff_aim]"
}
puts "aim: off in [[ord::get_db_block] getName] as read, parts [list [get_signoff_parts]]"
