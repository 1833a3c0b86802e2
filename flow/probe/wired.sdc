# Constraints of the tree probe, read with the wires estimated first. The
# constraints take the register nearest the mean clock arrival as the ports'
# reference when they are read; the flow's repair after the tree reads them
# before it estimates the wires, so its reference is chosen on cell delays
# alone. This file estimates the placement's wires, then reads the flow's
# constraints (PROBE_FLOW_SDC).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(PROBE_FLOW_SDC)
