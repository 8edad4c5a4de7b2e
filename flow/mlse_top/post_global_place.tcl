# After the first global placement

set flow_dir [file dirname [info script]]

# Drop the band regions
source [file join $flow_dir drop_regions.tcl]

# Stitch the scan chains by location
source [file join $flow_dir scan_stitch.tcl]
