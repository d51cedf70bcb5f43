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

# clock tree: the builder roots this layout's tree at the clock pin and gives it three more levels than crfd16's,
# which put the port registers at 347 to 362 ps at SS with LVT buffers; the same buffers in SLVT are about 30 ps
# faster on this placement
CLOCK_BUFFERS = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CTS_ARGS = -max_skew 40 -latency_as_skew -sink_clustering_enable -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx24_ASAP7_75t_SL
