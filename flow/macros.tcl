set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# memories by master and hierarchical name, in bank order
proc find_memories {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != 8} {
    error "expected 8 instances of $master_name matching $pattern, found [llength $found]"
  }
  return [lmap name $found { $block findInst $name }]
}
set table_banks [find_memories $block fakeram_256x64 $::env(MACRO_TABLE_PATTERN)]
set history_banks [find_memories $block fakeram_256x64 $::env(MACRO_HISTORY_PATTERN)]
set map_banks [find_memories $block fakeregfile_128x64 $::env(MACRO_MAP_PATTERN)]

# a row of mirrored pairs whose pins, on the left edge, face a shared channel
proc place_pairs {banks x0 y pair_pitch channel} {
  global dbu
  foreach {left right} $banks {
    set width [expr {double([[$left getMaster] getWidth]) / $dbu}]
    set left_x [expr {0.432 * round($x0 / 0.432)}]
    set right_x [expr {0.432 * round(($x0 + $width + $channel) / 0.432)}]
    place_macro -macro_name [$left getName] -location [list $left_x $y] -orientation MY
    place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0
    $left setPlacementStatus FIRM
    $right setPlacementStatus FIRM
    puts [format "macro pair at x %.3f: %s MY, %s R0, y %.3f" $left_x [$left getName] [$right getName] $y]
    set x0 [expr {$x0 + $pair_pitch}]
  }
}

set channel $::env(MACRO_CHANNEL)
set ram_master [[lindex $table_banks 0] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set ram_pitch [expr {2 * $ram_width + $channel + $::env(MACRO_PAIR_GAP)}]
set west_width [expr {4 * $ram_pitch - $::env(MACRO_PAIR_GAP)}]

# reservation table along the south edge, history along the north edge
place_pairs $table_banks $core_x0 $core_y0 $ram_pitch $channel
place_pairs $history_banks $core_x0 [expr {$core_y1 - $ram_height}] $ram_pitch $channel

# margin map across the middle, leaving the west end of the band to the intake
set file_master [[lindex $map_banks 0] getMaster]
set file_width [expr {double([$file_master getWidth]) / $dbu}]
set file_height [expr {double([$file_master getHeight]) / $dbu}]
set map_gap $::env(MAP_PAIR_GAP)
set map_pitch [expr {2 * $file_width + $channel + $map_gap}]
set map_x0 [expr {$core_x0 + $west_width - 4 * $map_pitch + $map_gap}]
set map_y [expr {$core_y0 + 2.16 * round(($core_y1 - $core_y0 - $file_height) / 2 / 2.16)}]
place_pairs $map_banks $map_x0 $map_y $map_pitch $channel

set east_x0 [expr {$core_x0 + $west_width}]
puts [format "regions: west %.2f to %.2f um, east %.2f to %.2f um, map row at y %.2f um" \
  $core_x0 $east_x0 $east_x0 $core_x1 $map_y]
