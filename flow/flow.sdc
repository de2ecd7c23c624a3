# The flow's entry to the mbd constraints. A query that matches nothing only warns in OpenSTA,
# so we capture the log while reading and stop the run on such a warning.
utl::teeStringBegin
set constraint_error [catch {source $::env(MBD_SDC)} constraint_message]
set constraint_log [utl::teeStringEnd]
if {$constraint_error} {
    utl::error FLW 901 "Reading $::env(MBD_SDC) failed: $constraint_message"
}
foreach line [split $constraint_log "\n"] {
    if {[regexp {WARNING STA-\d+} $line] && [regexp {not found|matches nothing|no objects|empty} $line]} {
        utl::error FLW 902 "Constraint matches nothing: $line"
    }
}
