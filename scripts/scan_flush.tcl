lassign $argv chains_file netlist output
set sources [lrange $argv 3 end]
set log [file rootname $output].log

proc fail {text} {
    puts "FAIL scan: $text"
    exit 1
}

foreach path [list $chains_file $netlist {*}$sources] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}

# chain lengths as stitched
set plusargs {}
set reg_chains 0
set total 0
set file [open $chains_file]
foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^chain (\d+) (core_clk|reg_clk) (\d+) flops,} $line -> chain clock length]} {
        fail "unparsed line in $chains_file: $line"
    }
    lappend plusargs +length$chain=$length
    if {$clock eq "reg_clk"} {
        set reg_chains [expr {$reg_chains | (1 << $chain)}]
    }
    incr total $length
}
close $file
if {[llength $plusargs] != 8} {
    fail "$chains_file lists [llength $plusargs] chains, not 8"
}
lappend plusargs +reg_chains=[format %x $reg_chains]

# Every scan flop of the netlist must be in some chain.
set file [open $netlist]
set scan_flops [regexp -all {\msg13g2_sdf\w+\s} [read $file]]
close $file
if {$scan_flops != $total} {
    fail "$netlist has $scan_flops scan flops, the chains hold $total"
}

file mkdir [file dirname $output]
set code [catch {exec {*}$::env(RUN_SIM) $log scan_flush_tb {*}$sources $netlist {*}$plusargs} message]
set file [open $log]
set results [lsearch -all -inline -regexp [split [read $file] \n] {^(chain \d|FAIL scan|SCAN PASS)}]
close $file
set file [open $output w]
puts $file [join $results \n]
close $file
puts [join $results \n]
if {$code != 0 || [lsearch -regexp $results {^SCAN PASS}] < 0} {
    fail "the shift run on $netlist failed, see $log"
}
