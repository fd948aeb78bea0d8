# Clock tree, routing and final settings

# Repair margins: hold repair aims 5 ps above the SDC's own 8 ps of hold uncertainty, because a
# larger margin puts a buffer on nearly every scan link
export HOLD_SLACK_MARGIN = 5

# Clock tree
export CTS_ROOT_BUFFER  = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_EXTRA_ARGS   =
# Clock gate copies: each drives at most the tree's cluster size of registers within a 50 um half-perimeter
export GATE_CLONE_REGISTERS = 24
export GATE_CLONE_SPAN_UM = 50
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_MATCH_STEP_PS = 10
export CTS_BALANCE_STEPS_PS = 27
# Leaf nets are split above 42 ps of register pin slew at the slow corner, against sign-off's 60 ps at
# the typical one, and port registers more than 20 ps before their clock's mean are delayed, against
# sign-off's 45 ps (5% of the period). The slew estimate ran 25% short of the routed layout, and the
# arrival estimate within about 10 ps of it
export CTS_LEAF_SLEW_PS = 42
export CTS_PORT_MARGIN_PS = 20
export FLOW_SDC         = $(PROJECT_ROOT)/constraints/flow.sdc

# Global route: trunks on M6 and M7, repair at global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/after_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
# A bound on the router's iterations, so that a slow run still ends with a database whose violations the
# drc check lists: the second full pass needed 25 to 50 minutes an iteration in its first six
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export DETAILED_ROUTE_END_ITERATION = 30

# Final report: M8 and M9 resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/before_final_report.tcl
