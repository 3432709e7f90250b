# musca_top_compact settings: release 1.3's low-power settings, in an outline derived from its tile

source [file dirname [info script]]/../musca_top/settings.tcl

# floorplan
# The core follows from the low-power tile, the SRAM column and the strips, by the floorplan's
# own rules, as release 1.0's did from its tile.
unset held_core_size

# pins
# Release 1.3's signal pins (release 1.1's abstract) move with the outline: the estimate stream
# follows the curve store down, the north pins go to the new north edge, and clk and scan_en go
# above the middle of the array.
set pin_source_lef views/musca_top/musca_top.lef
# bottom edge of the curve store in release 1.3's outline (um)
set held_curve_bottom 81.888

# SRAM clock gates
# Each SRAM's gate takes the place of its BUFx12f in the tree, sized as release 1.4 sized it.
set sram_gate_cell ICGx8DC_ASAP7_75t_SL
# Placement times with ideal clocks. At its place in the tree a gate's clock pin leads the
# registers by about one leaf buffer, so its enable is timed that much earlier (ps).
set sram_gate_lead 40

# placement
# The column holds release 1.3's logic in a core 4.86 um shorter, and at the released target density
# its channels between the estimate stacks filled up. A lower target spreads that logic into the
# north band.
set place_density 0.70

# routing
# The channel between the second and third estimate stacks carries the write data from the ingress
# to both banks, the read data to the Gram unit and the pins of four SRAMs, and is the top's tightest
# spot on M3 in every low-power build (release 1.3: 114% of what detailed routing can fill, routed
# clean). In the shorter core some of its gcell edges came one track over the held-back capacity,
# so M3 holds back what M5 to M7 do.
dict set route_adjustments M3 0.10
