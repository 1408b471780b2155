# Global route setup

# The layer adjustments are those of the floorplan (setup.tcl). Run 08 needed Metal3 at 0.35
# because the configuration staging registers sat beside the partitions and every
# configuration bit crossed from the band under the FIFO SRAM; they now stand in the band.
source $::env(BLOCK_DIR)/antenna.tcl
