# Reads an SDC and stops on any object it names that the design lacks.
proc read_constraints {file} {
    sta::redirect_string_begin
    set code [catch { read_sdc $file } message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$code} { error $message }
    set missing [regexp -all -line {not found} $text]
    if {$missing} { error "$file names $missing objects that the design lacks" }
}

# Stops on unconstrained endpoints, unclocked registers, loops and broken generated clocks.
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {[string trim $text] ne ""} { error "the constraints leave the design partly untimed" }
}
