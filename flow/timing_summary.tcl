# Worst setup and hold slack of each scene

proc worst_slack {args} {
    sta::with_output_to_variable text {
        report_checks {*}$args -format end -group_path_count 1
    }
    set worst inf
    foreach {match slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# Register-file inputs have a hold margin of their own.
set register_file_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*"] -filter "direction == input && !is_clock"]

set summary {}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    lappend summary [format "timing %-11s setup worst %8.1f ps" $scene [worst_slack -path_delay max -scenes $scene]]
    lappend summary [format "timing %-11s hold  worst %8.1f ps" $scene [worst_slack -path_delay min -scenes $scene]]
    lappend summary [format "timing %-11s hold  register files %8.1f ps" $scene [worst_slack -path_delay min -scenes $scene -to $register_file_inputs]]
}
puts [join $summary "\n"]
report_tns
