# ----------------------------------------------------------------------------
# sta.tcl  OpenSTA setup, hold and crossing analysis of a routed seed
# ----------------------------------------------------------------------------
set out    $::env(STA_OUT)
set sdc    $::env(STA_SDC)
set bounds $::env(STA_BOUNDS)

# ----------------------------------------------------------------------------
# Design and delays
# ----------------------------------------------------------------------------
read_liberty $out/cells.lib
read_verilog $out/routed.v
link_design $::env(STA_TOP)
read_sdf $out/routed.sdf
read_sdc $sdc
puts "section design"

# ----------------------------------------------------------------------------
# Annotation and clocking
# ----------------------------------------------------------------------------
report_annotated_delay -cell -net -report_unannotated -max_lines 10000000 > $out/unannotated_delay.rpt
report_annotated_check -setup -hold -report_unannotated -max_lines 10000000 > $out/unannotated_check.rpt
check_setup -verbose -no_clock -generated_clocks -loops > $out/check_setup.rpt
report_clock_properties > $out/clocks.rpt
puts "section annotation"

# ----------------------------------------------------------------------------
# Setup and hold inside each clock
# ----------------------------------------------------------------------------
proc worst {kind clock} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1]
    if {[llength $ends] == 0} {
        puts "$kind $clock none"
        return
    }
    set end [lindex $ends 0]
    set path [$end path]
    set start [get_full_name [[$path start_path] pin]]
    puts [format "%s %s %.3f %s %s" $kind $clock [expr {[$end slack] * 1e9}] [get_full_name [$path pin]] $start]
}

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
foreach clock $clocks {
    worst setup $clock
    worst hold $clock
}
report_checks -path_delay max -group_path_count 1 -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 3 > $out/hold.rpt
puts "section clocks"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Every ordered pair of clocks gets a data-path-only maximum delay. A pair
# with no bound in the crossing table is given a large one so that its
# delay is still measured, and the summary fails it as unbounded.
unset_clock_groups -asynchronous -name domains
source $bounds

foreach from $clocks {
    foreach to $clocks {
        if {$from eq $to} {
            continue
        }
        set key "$from $to"
        set limit [expr {[dict exists $crossing_bounds $key] ? [dict get $crossing_bounds $key] : 1000.0}]
        set_max_delay -ignore_clock_latency $limit -from [get_clocks $from] -to [get_clocks $to]
    }
}

# A path group is named by its capture registers and takes its own bound,
# which overrides the bound of its pair because it names cells.
set grouped [dict create]
foreach group $crossing_groups {
    lassign $group from to name limit patterns
    set cells [get_cells -quiet $patterns]
    if {[llength $cells] == 0} {
        puts "group $from $to $name nocells"
        continue
    }
    set_max_delay -ignore_clock_latency $limit -from [get_clocks $from] -to $cells
    foreach cell $cells {
        dict set grouped [get_full_name $cell] $name
    }
}

proc crossing_line {kind label end} {
    set path [$end path]
    set start [get_full_name [[$path start_path] pin]]
    puts [format "%s %s %.3f %.3f %s %s" $kind $label \
        [expr {[$end data_arrival_time] * 1e9}] [expr {[$end slack] * 1e9}] \
        $start [get_full_name [$path pin]]]
}

foreach group $crossing_groups {
    lassign $group from to name limit patterns
    set cells [get_cells -quiet $patterns]
    if {[llength $cells] == 0} {
        continue
    }
    set ends [find_timing_paths -path_delay max -from [get_clocks $from] -to $cells -group_path_count 1]
    if {[llength $ends] == 0} {
        puts "group $from $to $name none"
        continue
    }
    crossing_line group "$from $to $name" [lindex $ends 0]
    report_checks -path_delay max -from [get_clocks $from] -to $cells -digits 3 >> $out/crossings.rpt
}

# The pair line of a pair with groups is its worst endpoint outside them
foreach from $clocks {
    foreach to $clocks {
        if {$from eq $to} {
            continue
        }
        set has_groups 0
        foreach group $crossing_groups {
            if {[lindex $group 0] eq $from && [lindex $group 1] eq $to} {
                set has_groups 1
            }
        }
        set count [expr {$has_groups ? 1000000 : 1}]
        set ends [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
        set found ""
        foreach end $ends {
            set cell [get_full_name [[[$end path] pin] instance]]
            if {![dict exists $grouped $cell]} {
                set found $end
                break
            }
        }
        if {$found eq ""} {
            puts "crossing $from $to none"
            continue
        }
        crossing_line crossing "$from $to" $found
        report_checks -path_delay max -from [get_clocks $from] -to [[$found path] pin] -digits 3 >> $out/crossings.rpt
    }
}
puts "section crossings"
