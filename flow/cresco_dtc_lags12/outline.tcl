foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
set db [ord::get_db]
proc size_um {master} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
}

# OUTLINE
# Two rows of two partitions with 30-um channels west, between and east of
# the columns, and south of and between the rows. The band on top takes what
# is left of a 1.5:1 die, and must hold two rows of history RAMs back to back
# with a 90-um strip at each pin edge, where the top's own logic stands.
set partitions {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "BLOCK" && ![string match RM_IHPSG13_* [$master getName]]} {
      lappend partitions $master
    }
  }
}
if {[llength $partitions] != 1} {
  utl::error FLW 932 "outline: [llength $partitions] partition abstracts among the LEFs, not one"
}
lassign [size_um [lindex $partitions 0]] partition_width partition_height
lassign [size_um [$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]] ram_width ram_height
# Channels of just under 30 um, on the Metal2 and Metal3 pitches
set channel_x [expr {floor(30.0 / 0.48) * 0.48}]
set channel_y [expr {floor(30.0 / 0.42) * 0.42}]
set strip 90.0
set band_least [expr {2 * $ram_height + 2 * $strip}]

set die_width [expr {2 * $partition_width + 3 * $channel_x}]
set die_height [expr {$die_width / 1.5}]
set band [expr {$die_height - 2 * $partition_height - 2 * $channel_y}]
if {$band < $band_least} {
  # Too low for the band: the die is widened instead, and its channels with it
  set band $band_least
  set die_height [expr {2 * $partition_height + 2 * $channel_y + $band}]
  set die_width [expr {1.5 * $die_height}]
  puts "outline: the band needs a wider die, so the channels grow past 30 um"
}

set margin_x 3.84
set margin_y 3.78
puts [format "partition %.2f x %.2f um, die %.2f x %.2f um, band %.2f um" \
  $partition_width $partition_height $die_width $die_height $band]

set out [open $::env(FLOW_OUTLINE) w]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
close $out
