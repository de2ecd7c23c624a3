# Bad floorplan for scripts/check_floorplan: one north-row ring macro turned to R0, so its pins
# face away from its channel and its clock pin leaves the band's midline
set flipped [dict get [::mbd::ring_macros] 0 0]
$flipped setPlacementStatus PLACED
$flipped setOrient R0
$flipped setPlacementStatus FIRM
