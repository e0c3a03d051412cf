# CLOCK GATE REGIONS
source [file join [file dirname [info script]] clock_regions.tcl]

# SCAN CHAINS
# The chains are stitched on the legal placement, because legalization near the RAMs moved flops
# stitched after global placement by up to 20 um and broke the 25 um hop limit. The lockup latches
# and the end flops drawn to their pins are then legalized on their own.
source [file join [file dirname [info script]] scan_stitch.tcl]

# SPARE CELLS
# The groups come after the stitch, which must never take a spare flop into a chain, and are
# legalized with the lockup latches below.
source [file join [file dirname [info script]] spare_cells.tcl]

# LEGALIZATION
detailed_placement
utl::info FLW 903 "Placement violations after the stitch [check_placement -verbose]."

# SUPPLY PINS
source [file join [file dirname [info script]] connect_supplies.tcl]
