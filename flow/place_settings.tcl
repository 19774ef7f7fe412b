# Repair settings before global placement

# Keep the port buffers through the placement's own repair
source $::env(REPAIR_SETTINGS_TCL)
prach_keep_port_buffers
