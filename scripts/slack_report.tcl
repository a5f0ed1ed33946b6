# ============================================================================
# slack_report.tcl    Reading of port slack reports
# ============================================================================

# Port name to {kind setup crpr path hold crpr path}. A missing file, an
# unreadable line or a report without ports is an error.
proc read_slack_report {file} {
    if {![file readable $file]} {
        error "no report $file"
    }
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set number {(INF|-?\d+\.\d+)}
    set pattern "^(\\S+)\\s+(input|output|inout|clock)\\s+$number\\s+(\\d+\\.\\d+)\\s+(\\S+)\\s+$number\\s+(\\d+\\.\\d+)\\s+(\\S+)$"
    set ports {}
    set index 0
    foreach line $lines {
        incr index
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp $pattern $line -> port kind setup setup_crpr setup_path hold hold_crpr hold_path]} {
            error "[file tail $file] line $index is not a port line: $line"
        }
        if {[dict exists $ports $port]} {
            error "[file tail $file] lists $port twice"
        }
        dict set ports $port [list $kind $setup $setup_crpr $setup_path $hold $hold_crpr $hold_path]
    }
    if {![dict size $ports]} {
        error "[file tail $file] lists no port"
    }
    return $ports
}

# Slack difference in ps, or INF where only one side is timed
proc slack_difference {one other} {
    if {$one eq "INF" || $other eq "INF"} {
        return [expr {$one eq $other ? 0.0 : "INF"}]
    }
    expr {$other - $one}
}
