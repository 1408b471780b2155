# Global route setup

# Reserve less of Metal3 than at the floorplan. Every net between the spine and the band passes
# under the FIFO SRAM's east end, where Metal1 to Metal4 are blocked above 1,162 um, and global
# routing ended there with one track over in six gcells of Metal3 and Metal5 at 0.5.
set_global_routing_layer_adjustment Metal3 0.35

source $::env(BLOCK_DIR)/antenna.tcl
