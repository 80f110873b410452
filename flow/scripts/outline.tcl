# TOP STRIPS
# The west strip carries up to 309 nets north and south, the east strip the
# output formatter and the BIST bus, and the north and south strips the ring
# master and the MBIST controller at their ends.
set ::west_strip 160.0
set ::east_strip 120.0
set ::north_strip 60.0
set ::south_strip 60.0
set ::channel_space 20.0
set ::top_aspect 1.3

# GRID
set ::site_width 0.48
set ::row_height 3.78

# Partition width that makes the column of four fill the top at its aspect,
# for a partition core of the given area and a margin row at the north and
# south. With W = strips + x and H = 4 (area / x + 2 margins) + 3 spaces +
# north + south strips, W = aspect * H is a quadratic in x.
proc partition_width {core_area} {
  set k [expr {$::top_aspect * 4 * $core_area}]
  set b [expr {$::west_strip + $::east_strip - $::top_aspect * (8 * $::row_height + 3 * $::channel_space
                + $::north_strip + $::south_strip)}]
  set width [expr {(-$b + sqrt($b * $b + 4 * $k)) / 2}]
  return [expr {round($width / $::site_width) * $::site_width}]
}
