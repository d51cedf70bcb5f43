# revision B of crfd16: crfd16's settings, with spare groups placed before the chains are stitched
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spares_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares_lock.tcl

# groups: one or two a lane, one in the column store, two in each slot between banks and one beside the central gap,
# and a staggered grid whose worst point lies about 20 um from a group before legalization
export SPARE_LANES = 16
export SPARE_REACH = 30
export SPARE_LANE_SHARE = 75
export SPARE_SLOT_WIDTH = 10
export SPARE_PITCH = 26
export SPARE_BANK_CLEARANCE = 4
export SPARE_CLEARANCE = 13

# clock tree: crfd16's, LVT buffers with an SLVT root and trunk; the whole tree of this placement put the port
# registers at 279 to 294 ps at SS in SLVT and at 343 to 360 ps in LVT
