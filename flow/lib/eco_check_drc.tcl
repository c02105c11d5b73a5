# The router's checker on a written database, in a session of its own so
# that it reads every net as wires: one report for each box of NLC_ECO_BOXES
# (one box a line, x0 y0 x1 y1 in database units), written to
# NLC_ECO_REPORT_PREFIX_N.rpt.

read_db $::env(NLC_ECO_DB)
set file [open $::env(NLC_ECO_BOXES)]
set boxes [split [string trim [read $file]] \n]
close $file
set index 0
foreach box $boxes {
    if {[llength $box] != 4} {
        puts "eco_check_drc: FAIL, unreadable box '$box'"
        exit 1
    }
    drt::check_drc -box $box -output_file $::env(NLC_ECO_REPORT_PREFIX)_[incr index].rpt
}
puts "eco_check_drc: $index boxes checked"
