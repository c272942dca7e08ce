read_db $::env(FLOORPLAN_DB)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr failures
    }
}

proc um {value} {
    global micron
    expr {double($value) / $micron}
}

# the specification's outline
set rows_spec ""
set utilization_spec ""
set spec [open $::env(SPEC_FILE)]
while {[gets $spec line] >= 0} {
    regexp {^Rows\s+(\d+)\s*$} $line -> rows_spec
    regexp {^Utilization after the floorplan\s+([\d.]+)\s*%\s*$} $line -> utilization_spec
}
close $spec
if {$rows_spec eq "" || $utilization_spec eq ""} {
    puts "FAIL: the specification's outline table gives no row count or utilization"
    exit 1
}

# rows of the floorplan
set row_height 0
foreach row [$block getRows] {
    set site [$row getSite]
    set row_height [$site getHeight]
    break
}
if {$row_height == 0} {
    puts "FAIL: the floorplan has no rows"
    exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]
set rows [expr {double([$die dy]) / $row_height}]
check {$rows == $rows_spec} [format "die of %.2f rows against the specification's %d" $rows $rows_spec]
check {[$die dx] == 2 * [$die dy]} [format "die %.3f x %.3f um is twice as wide as tall" [um [$die dx]] [um [$die dy]]]

# utilization: cells with their scan flops, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$cells == 0 || $macro_area == 0.0} {
    puts "FAIL: the floorplan holds $cells cells and [format %.1f $macro_area] um2 of macros"
    exit 1
}
set utilization [expr {100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
check {abs($utilization - $utilization_spec) <= 0.5} \
    [format "utilization %.2f%% after the floorplan (%d cells, %.1f um2, macros %.1f um2) within half a point of %s%%" \
        $utilization $cells $cell_area $macro_area $utilization_spec]

if {$failures > 0} {
    puts "outline: FAIL, $failures checks failed"
    exit 1
}
puts "outline: PASS"
