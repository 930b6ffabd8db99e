# LIBERTY
# The cells' Liberty goes first, so that the session's units are ps and fF.
source [file join $platform_dir liberty_suppressions.tcl]
foreach file [concat [corner_libs SS] $macro_libs] { read_liberty $file }
