# ============================================================================
# model_wrapper.tcl    One-instance netlist around the timing model
# ============================================================================

lassign $argv netlist wrapper
set block  whitney_gmp
set top    whitney_gmp_model
set inside u_model

# Port list and declarations of the block, read up to its first net
set channel [open $netlist]
set names ""
set declarations {}
set state outside
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$state eq "outside" && [regexp "^module $block \\((.*)" $line -> rest]} {
        set line $rest
        set state names
    }
    if {$state eq "names"} {
        append names " " [lindex [split $line ")"] 0]
        if {[string first ")" $line] >= 0} {
            set state body
        }
    } elseif {$state eq "body"} {
        if {[regexp {^(input|output|inout)\s[^;]*;$} $line]} {
            lappend declarations $line
        } elseif {$line ne ""} {
            break
        }
    }
}
close $channel
set ports [regexp -all -inline {[^\s,]+} $names]
if {![llength $ports] || [llength $ports] != [llength $declarations]} {
    puts stderr "model_wrapper: [llength $ports] ports and [llength $declarations] declarations of $block in $netlist"
    exit 1
}

# The wrapper has the block's ports, names and buses, so that the block's
# constraints read unchanged.
set channel [open $wrapper w]
puts $channel "// Written by scripts/model_wrapper.tcl from [file tail $netlist]"
puts $channel "module $top ([join $ports {, }]);"
foreach declaration $declarations {
    puts $channel "  $declaration"
}
puts $channel "  $block $inside ([join [lmap port $ports { string cat .$port ( $port ) }] {, }]);"
puts $channel "endmodule"
close $channel
