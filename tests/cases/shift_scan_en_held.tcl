# ============================================================================
# shift_scan_en_held.tcl : shift SDC with scan_en held at 1
# ============================================================================
# Input for the negative run of scripts/check_views.tcl.

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

if {[string first "set_case_analysis 1 \[get_ports {scan_en}\]" $text] >= 0} {
    puts stderr "$source already holds scan_en"
    exit 1
}
set file [open $target w]
puts -nonewline $file $text
puts $file "set_case_analysis 1 \[get_ports {scan_en}\]"
close $file
puts "scan_en held at 1 in [file tail $target]"
