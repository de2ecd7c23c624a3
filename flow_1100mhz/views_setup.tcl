# Libraries and constraints of the grade's hand-off view sessions. Release 1.0's sessions read
# constraints/mbd_MODE.sdc by name, so those reads go to the grade's own mode files instead.
namespace eval ::mbd {}
if {[info commands ::mbd::release_source] eq ""} {
    rename ::source ::mbd::release_source
    proc ::source {file args} {
        if {[regexp {^constraints/(mbd_\w+\.sdc)$} $file -> name]} {
            set file constraints_1100mhz/$name
        }
        uplevel 1 [list ::mbd::release_source $file {*}$args]
    }
}
source flow/views_setup.tcl
