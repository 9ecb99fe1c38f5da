# Before the resize step: the psum channel's region is released, then the
# scan chains are stitched by location.
source [file join [file dirname [info script]] channel_release.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
