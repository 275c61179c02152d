# A0 top core area

read_db $::env(B0_TOP_A0_DB)
set core [[ord::get_db_block] getCoreArea]
set stream [open $::env(B0_TOP_CORE) w]
puts $stream "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $stream
puts "top: A0 core area [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
