# TRIAL: PIN ACCESS FOR THE ECO'S INCREMENTAL ROUTE (flow/eco_trial/incremental.tcl)
# The incremental rounds mark the kept nets special, and the router's own pin access then
# stops its writer (Signal 11 in dbITerm::setAccessPoint, runs/eco-4.rst), so pin access is
# computed here, with every net regular, and stored in the database. The router keeps the
# design that it read at its first command, so this runs in a session of its own.
#   ACCESS_ODB  the ECO's hold-pass database (read)
#   ACCESS_OUT  the database written
read_db $::env(ACCESS_ODB)
source [file join [file dirname [info script]] layers.tcl]
set started [clock seconds]
pin_access -verbose 1
puts [format "ECO trial access: %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
write_db $::env(ACCESS_OUT)
