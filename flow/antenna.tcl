# ANTENNAS
# Diodes go in on the global routes with a margin under the kit's ratios,
# since the detailed routes come out longer than their guides
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
