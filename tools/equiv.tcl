# Equivalence job: a netlist against its RTL with eqcheck (run by tclsh)

array set opt {-remove_ports scan_out -constants {scan_en 0 test_mode 0} -clocks core_clk -threads 4 -wall 1800}
array set opt $argv
foreach key {-top -rtl -netlist -stages -folder -kit -ref_tool -tool} {
    if {![info exists opt($key)]} { puts stderr "equiv.tcl: $key is missing"; exit 4 }
}

# eqcheck refuses paths through links and inputs in its own folder,
# so it runs in the resolved folder with its inputs one level below.
set folder [file normalize $opt(-folder)]
set inputs [file join $folder in]
file delete -force $inputs
file mkdir $inputs
source $opt(-kit)
set libraries [lmap path [concat [kit_liberty SS] $kit(sram_lib)] { file normalize $path }]
set rtl [lmap path $opt(-rtl) { file normalize $path }]

# Reference
set command [list {*}$opt(-ref_tool) ref --top $opt(-top) --threads $opt(-threads)]
foreach library $libraries { lappend command --lib $library }
foreach port $opt(-remove_ports) { lappend command --remove-port $port }
lappend command --findings [file join $inputs ref.found] -o [file join $inputs ref.v] {*}$rtl
if {[catch {exec {*}$command 2>@1} message]} { puts stderr $message; exit 4 }

# Netlist copy without the scan outputs
# The ports become plain wires, so the chain's last flops keep a reader.
set channel [open $opt(-netlist)]
set text [read $channel]
close $channel
foreach port $opt(-remove_ports) {
    regsub "output (\\\[\[^\]\]*\\\] )?$port;" $text "wire \\1$port;" text
    set head_end [string first ");" $text]
    set head [string range $text 0 $head_end]
    regsub "\[ \t\n\]*,\[ \t\n\]*$port\\M" $head "" head
    regsub "\\(\[ \t\n\]*$port\[ \t\n\]*,\[ \t\n\]*" $head "(" head
    set text $head[string range $text [expr {$head_end + 1}] end]
}
# Registers that a metal-only ECO built on spare flops take the names that
# synthesis gave them in the patched RTL's netlist, so that the hints pair
# them. Each line of the file: the netlist's instance, the RTL register.
if {[info exists opt(-rename)] && $opt(-rename) ne ""} {
    set channel [open [file join [file dirname $opt(-stages)] $opt(-top).v]]
    set mapped [read $channel]
    close $channel
    set channel [open $opt(-rename)]
    foreach line [split [read $channel] \n] {
        if {[llength $line] != 2} continue
        lassign $line instance register
        set prefix "\\\\[string map {[ \\[ ] \\] . \\.} $register]\\$"
        if {![regexp "($prefix\\S+) " $mapped -> name]} { puts stderr "equiv.tcl: no register $register in the reference netlist"; exit 4 }
        set replacement "\\1[string map {\\ \\\\ & \\&} $name]  ("
        if {[regsub -all "(\[ \t\])$instance \\(" $text $replacement text] != 1} {
            puts stderr "equiv.tcl: instance $instance is not in the netlist exactly once"
            exit 4
        }
    }
    close $channel
}
set channel [open [file join $inputs net.v] w]
puts -nonewline $channel $text
close $channel
if {$opt(-stages) ne "" && [file isdirectory $opt(-stages)]} {
    file copy $opt(-stages) [file join $inputs stages]
}

# An x in the reference may take any value only where the findings show one.
set channel [open [file join $inputs ref.found]]
set findings [read $channel]
close $channel
set golden_x free
foreach kind {x undriven full_case parallel_case} {
    if {[regexp -line "^$kind\\M" $findings]} { set golden_x dont_care }
}

# Job
set job [file join $folder job.yaml]
set channel [open $job w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$opt(-top)'"
puts $channel "verilog_design2_top: '$opt(-top)'"
puts $channel "liberty_files: \[[join [lmap path $libraries { string cat ' $path ' }] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join [lmap name $opt(-clocks) { string cat ' $name ' }] {, }]\]"
if {[llength $opt(-clocks)] > 1} { puts $channel "control_rule: off" }
if {[llength $opt(-constants)]} {
    puts $channel "constants: {[join [lmap {name value} $opt(-constants) { string cat "$name: $value" }] {, }]}"
}
if {[file isdirectory [file join $inputs stages]]} {
    puts $channel "hints: \['in/stages'\]"

    # Keys that the hints ask for, such as clock_gates for inferred gates
    set channel_hints [open [file join $inputs stages hints.lec]]
    while {[gets $channel_hints line] >= 0 && [string match #* $line]} {
        if {[regexp {^# the job needs (\w+): (\S+)$} $line -> key value]} { puts $channel "$key: $value" }
    }
    close $channel_hints
}
puts $channel "threads: $opt(-threads)"
puts $channel "budget_wall_s: $opt(-wall)"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'equiv.log'"
close $channel

# Only exit 0 is a pass: 2 is no answer, not a difference.
cd $folder
set status [catch {exec {*}$opt(-tool) --config job.yaml >@stdout 2>@1} message options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {![string is integer -strict $code]} { set code 5 }
    puts stderr "equivalence: exit $code"
    exit $code
}
