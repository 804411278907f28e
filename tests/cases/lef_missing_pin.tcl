# ============================================================================
# lef_missing_pin.tcl : abstract with its first signal pin removed
# ============================================================================
# Input for the negative run of scripts/check_views.tcl.

lassign $argv source target
set file [open $source]
set lines [split [read $file] "\n"]
close $file

set first [lsearch -regexp $lines {^  PIN (?!VDD$|VSS$)}]
if {$first < 0} {
    puts stderr "$source has no signal pin"
    exit 1
}
set name [lindex [lindex $lines $first] 1]
set last [lsearch -exact -start $first $lines "  END $name"]
set file [open $target w]
puts -nonewline $file [join [lreplace $lines $first $last] "\n"]
close $file
puts "removed pin $name"
