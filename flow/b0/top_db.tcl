# B0 top database

# The top's cells and wires are A0's, so the B0 top is A0's DEF read over the
# B0 slice abstract.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(B0_SLICE_LEF)
read_def $::env(B0_TOP_DEF)
set block [ord::get_db_block]

# Take the core area from A0
# A DEF gives no core area, and the one derived from its rows ends below the
# west arm's top slice, where the rows are cut.
set a0_core [split [string trim [exec cat $::env(B0_TOP_CORE)]]]
$block setCoreArea [odb::new_Rect {*}$a0_core]
puts "top: B0 top from [file tail $::env(B0_TOP_DEF)], [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
write_db $::env(B0_TOP_DB)
puts "top: wrote [file tail $::env(B0_TOP_DB)]"
