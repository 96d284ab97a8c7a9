# Strip outline, shared by the partition and the top

set strip_aspect 5.0
set partition_count 4
set band 10.0
set channel 12.0
set core_margin 1.08

# Top region
# The read-store columns and the spine between them set its least width, which
# the partition plans with.
set read_store_master fakeram7_256x256
set buffer_master fakeram_256x64
set west_strip 17.28
set spine_channel 19.44

# Width of a kit macro, read from its LEF, so that a level can plan with a
# macro that it does not hold
proc kit_macro_width {master} {
  global platform_dir
  set lef [open $platform_dir/lef/$master.lef]
  set text [read $lef]
  close $lef
  set start [string first "MACRO $master" $text]
  if {$start < 0 || ![regexp {SIZE\s+([0-9.]+)\s+BY} [string range $text $start end] -> width]} {
    error "no SIZE for $master in its LEF"
  }
  return $width
}

proc top_region_min_width {} {
  global west_strip spine_channel read_store_master buffer_master
  return [expr {$west_strip + 2 * [kit_macro_width $read_store_master] + 2 * $spine_channel
                + 2 * [kit_macro_width $buffer_master]}]
}

# Partition core height for the strip's ratio
# The strip is m + R + n (w + 2m) + (n + 1) c wide and h + 2m + 2b high, for
# n partitions of core w x h with margin m, top region R, channels c and
# bands b. With w = area / h, the ratio a gives
#   a h^2 - K h - n area = 0,  K = m + R + 2nm + (n + 1) c - 2am - 2ab
# and h is its positive root.
proc partition_core_height {core_area region_width} {
  global strip_aspect partition_count band channel core_margin
  set a $strip_aspect
  set n $partition_count
  set m $core_margin
  set k [expr {$m + $region_width + 2 * $n * $m + ($n + 1) * $channel - 2 * $a * $m - 2 * $a * $band}]
  return [expr {($k + sqrt($k * $k + 4 * $a * $n * $core_area)) / (2 * $a)}]
}
