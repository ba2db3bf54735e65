# OUTLINE
# The core holds the synthesized area (10,540 um2 with the four SRAMs) at 56 %,
# at about the 0.6 aspect ratio of the pair's slot in the top. Width is a whole
# number of sites and height a whole number of rows.
set die_width 108.0
set die_height 179.28
set core_margin 1.08

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
