# the router's own options of its tree builder, which OpenROAD's lacks: a bound on skew and a slew aim
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

# setup repair changes only the cells of failing paths; after the tree a miss of 1 ps otherwise had every
# cell sized anew, with 1,900 more buffers
export SETUP_REPAIR_TOOL_ARGS = -few_cells

# hold repair pads only the ends that miss the margin, not those that meet it narrowly
export HOLD_REPAIR_TOOL_ARGS = -hold_missed_only

# hand-off views: inputs of a gate that carry one signal are timed one by one, as sign-off times them
export VIEWS_TOOL_HOOK = tools/views.tcl

# the metal ECO's route: the change's nets go first and, without timing, keep to their guides' layers where
# they can; the last option takes the list of those nets, which the stage appends
export METAL1_ROUTE_TOOL_ARGS = -no_timing -first_nets
