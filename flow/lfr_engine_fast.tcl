# Settings of the speed grade lfr_engine_fast
# The base RTL in the base's outline, floorplan, pins and grid, with the core clock at 10.0 ns in func.
# Placement, the tree and repair run as in the base, against the shorter period.

# Core clock period in func, which the constraints read
set ::CORE_PERIOD 10.0

set signoff_config signoff/lfr_engine_fast.toml
