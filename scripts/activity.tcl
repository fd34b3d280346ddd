lassign $argv run out_dir
set sources [lrange $argv 2 end]
set simulate $::env(RUN_SIM)
# A speed grade passes its own plusargs, such as its core period, to every bench run here.
set plusargs {}
if {[info exists ::env(BENCH_PLUSARGS)]} {
    set plusargs [regexp -all -inline {\S+} $::env(BENCH_PLUSARGS)]
}

proc fail {text} {
    puts "FAIL power: $text"
    exit 1
}

foreach path $sources {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}
file mkdir $out_dir

# Flops start from a fixed random state rather than X, because a flop that has stayed unknown
# since power-up hides every toggle of the logic that reads it.
set start {-s 1}

# whole bench run
set log $out_dir/$run.bench.log
if {[catch {exec {*}$simulate {*}$start $log gsp_tb {*}$sources +test=$run {*}$plusargs} message]} {
    fail "the bench run +test=$run failed, see $log"
}
set file [open $log]
set text [read $file]
close $file
if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL} $text]} {
    fail "the bench run +test=$run did not pass, see $log"
}
if {![regexp -line {^FIGURE activity_start_ns (\S+)$} $text -> from_ns]
    || ![regexp -line {^FIGURE activity_end_ns (\S+)$} $text -> to_ns]} {
    fail "the bench run +test=$run printed no activity window"
}

# activity in the window
set saif $out_dir/$run.saif
set activity_log $out_dir/$run.activity.log
if {[catch {exec {*}$simulate {*}$start -w $saif gsp_tb.dut $from_ns $to_ns $activity_log gsp_tb \
        {*}$sources +test=$run {*}$plusargs} message]} {
    fail "the activity run +test=$run failed, see $activity_log"
}

set file [open $out_dir/$run.window w]
puts $file "$from_ns $to_ns"
close $file
puts "run test=$run: bench passed, activity from $from_ns to $to_ns ns in $saif"
