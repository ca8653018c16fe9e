# Partition grid. Its TopMetal1 straps are the partition's supply pins, which
# the chip grid taps at the partition's centre.

define_pdn_grid -name core -pins $grid_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width \
  -pitch $topmetal1_strap_pitch -offset $topmetal1_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The Metal5 straps run along the rails, which would count them as the rails'
# next layer and leave every rail between two straps unconnected, so they
# form a grid of their own that joins only TopMetal1. Their via arrays are cut
# to three rows because full arrays overlapped the core grid's Metal1 to
# TopMetal1 stacks and shorted TopVia1 cuts.
define_pdn_grid -name metal5
add_pdn_stripe -grid metal5 -layer Metal5 -width $metal5_strap_width \
  -pitch $metal5_strap_pitch -offset $metal5_strap_offset
add_pdn_connect -grid metal5 -layers {Metal5 TopMetal1} -max_rows 3

pdngen
