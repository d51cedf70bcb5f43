# revision C of crfd16: revision B's settings and spare plan, with a tree of LVT buffers
include $(dir $(lastword $(MAKEFILE_LIST)))crfd16b.mk

# placement: the shuffle's nets left 16 gcell edges over capacity at the column store's south-east corner with
# 4 sites of room round its registers, and 2 with 6
export PADDING_SITES = 6

# The main placement put lanes 2 to 4 elsewhere than the first one did, away from the spare groups placed for them,
# so the groups are placed, and the chains stitched, after the main placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares_stitch.tcl

# clock tree
CLOCK_BUFFERS = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
export CTS_ARGS = -max_skew 40 -latency_as_skew -sink_clustering_enable -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx24_ASAP7_75t_L

# the LVT tree puts the port registers past 350 ps at SS, so its root and trunk take SLVT
export POST_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
