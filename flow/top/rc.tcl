source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on Metal4 and Metal5 only (flow/top/global_route.tcl),
# so the tree is built and balanced with those layers' resistance. With the
# platform's single clock value, the routed tree came out 0.2 to 0.3 ns off
# the balance made at placement, and the SRAM clock offsets were lost.
set_wire_rc -clock -layers {Metal4 Metal5}
