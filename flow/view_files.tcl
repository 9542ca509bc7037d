# hand-off files get a first line that names their script and make target
# The writers begin each file with a comment of their own, which names the
# tool and its version, so that line is replaced. Nothing in the line
# depends on the date or the commit, so that two builds of one layout give
# the same file.
proc write_view {written file header} {
    set channel [open $written]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    if {[regexp {^\s*(#|/\*|//)} [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set channel [open $file w]
    puts $channel $header
    puts $channel [join $lines \n]
    close $channel
    file delete $written
}
