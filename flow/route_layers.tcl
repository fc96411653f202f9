# Global route capacity

source $::env(HOOK_DIR)/tie_padding.tcl

# Reserve room on the lower layers
# Detailed routing finishes far sooner when the global router leaves room on met1 and met2,
# where most pins are reached.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_global_routing_layer_adjustment met5 0.10
