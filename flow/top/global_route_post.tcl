# Long nets are sized on routed wires. The placement estimate takes the
# straight tree over the srams, while the routed input bus and record
# gather detour through the channels, so about 600 nets were over their
# capacitance or slew limit here. Timing repair waits for the ECO on the
# routed top.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Antennas come after that repair: the jumpers that their repair adds leave
# the parasitics in a state that the resizer refuses (EST-0104).
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
