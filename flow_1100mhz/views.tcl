# One view session of the grade: release 1.0's, with the grade's views setup
# Release 1.0's session sources flow/views_setup.tcl on its first line, which would put its own
# ::mbd::read_view_constraints back over the grade's. Its text is run with that line naming our setup instead.
set file [open flow/views.tcl]
set session [read $file]
close $file
if {[regsub -line {^source flow/views_setup\.tcl$} $session {source flow_1100mhz/views_setup.tcl} session] != 1} {
    error "flow/views.tcl: no single line sourcing flow/views_setup.tcl to replace"
}
eval $session
