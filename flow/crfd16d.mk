# the derivative crfd16d: revision C's settings and spare plan in a smaller outline, under its own name
include $(dir $(lastword $(MAKEFILE_LIST)))crfd16c.mk
export DESIGN_NAME = crfd16d
export DESIGN_NICKNAME = crfd16d

# outline: 48,373 um2 at 2.00:1, about 56% at the floorplan
export DIE_AREA = 0 0 311.04 155.52
export CORE_AREA = 2.16 2.16 308.88 153.36

# floorplan: with banks 8.2 um apart the west group's registers and the posterior did not fit the shorter core's
# gap, spilled into the pin channels and sent the outer banks' data over bank 6 on M6 (9 gcell edges over
# capacity); a back gap of 0.432 um puts the banks 6.48 um apart and widens the gap by 10 um
export BANK_BACK_GAP = 0.432
# the rows of a 6.48 um channel, 2 um clear of both banks, leave 2.21 um between their taps, short of a spare
# group's 2.27 um; 1.9 um of clearance gives 2.43 um, so that the slot groups stand in their slots
export MACRO_ROWS_HALO_X = 1.9

# placement: the lanes' band above the ingress kept a few gcell edges over capacity at the placer's 55%
export PLACE_DENSITY = 0.50

# clock tree: revision C's, with an SLVT root and trunk; with LVT alone the tree reached 13 levels on this placement
# and put the port registers at 344 to 359 ps at SS
