# Options of laypnr for the top's layout steps

# Clock tree: leaves aim at 55 ps of slew at the slow corner, under the kit's 60 ps at typical. The
# tree's own skew is held to 40 ps, so that with the partitions' internal spread the whole block
# stays within 100 ps.
TOP_CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_R -max_slew 55 -max_skew 40

# settings for the repair at global route, and the repair of the routed layout
TOP_TOOL_HOOKS = TOP_ROUTER_SETTINGS=$(ROOT)/tools/top_global_route.tcl \
  TOP_ROUTED_REPAIR=$(ROOT)/tools/top_routed_repair.tcl
