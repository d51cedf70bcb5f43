# revision B of crfd16: crfd16's settings, with spare groups placed before the chains are stitched
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spares_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares_lock.tcl

# groups: one a lane, one in the column store, two in each slot between banks and one beside the central gap,
# and a staggered grid whose worst point lies about 20 um from a group before legalization
export SPARE_LANES = 16
export SPARE_SLOT_WIDTH = 10
export SPARE_PITCH = 26
export SPARE_BANK_CLEARANCE = 4
export SPARE_CLEARANCE = 13
