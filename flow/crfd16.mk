# outline frozen with the RTL of crfd16: 46% at the floorplan, about 2:1
export DIE_AREA = 0 0 340.848 172.53
export CORE_AREA = 2.16 2.16 338.688 170.37

# floorplan: the chain port registers in a strip at their pins
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/regions.tcl
export CHAIN_REGISTER_STRIP = 4.32
export CHAIN_WEST_REGISTERS = *u_chain.west_* *u_chain.chain_in_credit*
export CHAIN_EAST_REGISTERS = *u_chain.chain_out_* *u_chain.east_credit*

# placement: the shuffle's wires leave the column store on every side, so its registers are spread
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_padding.tcl
export PADDED_REGISTERS = u_crfd.u_column_store.*
export PADDING_SITES = 4

# clock tree: clustered leaves, strong buffers and a strong root centre the port registers in the window at SS
CLOCK_BUFFERS = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
export CTS_ARGS = -max_skew 40 -latency_as_skew -sink_clustering_enable -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx24_ASAP7_75t_L
# root and trunk in SLVT: with LVT alone this placement's tree of 11 levels put the port registers at 343 to 363 ps
# at SS
export POST_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl

# hold repair: an unloaded scan hop meets hold by about 12 ps, which the margin of crfd would buffer
export HOLD_SLACK_MARGIN = 5
export ECO_HOLD_MARGIN = 4
