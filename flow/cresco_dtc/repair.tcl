# SETUP REPAIR
# Global placement made no buffers, so setup is repaired here, after the
# design repair and before the cells are legalized
repair_timing_helper -setup
