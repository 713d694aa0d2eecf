# Builds the testbench at two and three antenna lanes and runs its short runs at each lane count.
package require json

set root [pwd]
set design [json::json2dict [read [open design.json]]]
set rtl [dict get $design files]
set bench [dict get $design bench files]
set runs {rank beams lock saturation}
set threads 4

if {[catch {exec tclsh scripts/sim_models.tcl} message]} {
    puts stderr "lane_variants: $message"
    exit 1
}
set models [glob build/sim/models/*.v]

set passed 0
set failed 0
foreach lanes {2 3} {
    set out [file join build sim lanes$lanes]
    file delete -force $out
    file mkdir $out

    # BUILD
    set command [list verilator --binary --timing -Wno-fatal -j $threads --top-module bwv_tb \
        +define+BWV_ANTENNA_LANES=$lanes -Irtl -Mdir $out -o bwv_tb {*}$rtl {*}$bench {*}$models]
    if {[catch {exec {*}$command > [file join $out build.log] 2>@1} message]} {
        puts "FAIL lanes=$lanes build: see [file join $out build.log]"
        incr failed [llength $runs]
        continue
    }

    # RUNS
    foreach run $runs {
        set log [file join $out $run.log]
        catch {exec timeout 300 [file join $out bwv_tb] +test=$run +period_ns=0.813802 > $log 2>@1}
        # Verilator's own closing statistics start with '- '.
        set lines [lsearch -all -inline -not -glob [split [string trimright [read [open $log]]] "\n"] {- *}]
        set last [lindex $lines end]
        if {$last eq "BENCH PASS" && [lsearch -glob $lines "*BENCH FAIL*"] < 0} {
            puts "PASS lanes=$lanes test=$run"
            incr passed
        } else {
            puts "FAIL lanes=$lanes test=$run: $last"
            incr failed
        }
    }
}

puts "lane variants: $passed passed, $failed failed"

# PENDING
# A miss listed under the key 'lanes' in signoff/pending is still printed and counted, but does
# not stop CI; a row under which nothing fails must go.
set listed 0
if {[file exists signoff/pending]} {
    foreach line [split [read [open signoff/pending]] "\n"] {
        if {[lindex $line 0] eq "lanes"} {
            set listed 1
        }
    }
}
if {$failed > 0 && $listed} {
    puts "lane variants: OPEN, the misses are listed in signoff/pending"
    exit 0
}
if {$failed == 0 && $listed} {
    puts "lane variants: signoff/pending lists 'lanes', but nothing failed; remove the row"
    exit 1
}
exit [expr {$failed > 0}]
