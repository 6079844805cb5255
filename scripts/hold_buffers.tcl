# Hold buffers in one stage's database, by the name the repair gives them (hold and a number)
read_db $env(CHECK_DB)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] .] end]] && [string match BUF* [[$inst getMaster] getName]]} {
    incr count
  }
}
puts "hold_buffers $count"
