source flow/ulc_pair/settings.tcl

# Signals routed one layer above the partition's limit
set max_routing_layer M7
