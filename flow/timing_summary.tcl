# Worst setup and hold slack of each scene

set summary {}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach side {max min} {
        sta::with_output_to_variable text {
            report_checks -path_delay $side -scenes $scene -format end -group_path_count 1
        }
        set worst inf
        foreach {match slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
            set worst [expr {min($worst, $slack)}]
        }
        lappend summary [format "timing %-11s %-5s worst %8.1f ps" $scene [expr {$side eq "max" ? "setup" : "hold"}] $worst]
    }
}
puts [join $summary "\n"]
report_tns
