# Before the resize step: the psum channel's region is released, the scan
# chains are stitched by location, and the spare cells are added.
source [file join [file dirname [info script]] channel_release.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
