# Global placement leaves the buffers of its timing repair where their nets
# run, some over macros and in the notch. The rows decide the keep-outs, so
# the cells are put into them before the placement is saved.

detailed_placement
check_placement
