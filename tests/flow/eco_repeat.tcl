# Self-test of the ECO repeater procedures (flow/eco_repeat.tcl) on the
# combiner's placed database: each check must fail on a bad input and
# pass on a good one. Run by make flow-ci after the combiner's placement.

source flow/eco_common.tcl
source flow/eco_repeat.tcl
read_db build/flow/zgemm_combiner/3_place.odb
set block [ord::get_db_block]
set failures 0

proc expect_error {code script label} {
    if {![catch {uplevel 1 $script} message]} {
        puts "eco_repeat test: FAIL $label: no error"
        incr ::failures
    } elseif {![string match "*FLW-0$code*" $message]} {
        puts "eco_repeat test: FAIL $label: $message"
        incr ::failures
    } else {
        puts "eco_repeat test: pass $label"
    }
}

proc expect_equal {value expected label} {
    if {$value ne $expected} {
        puts "eco_repeat test: FAIL $label: $value, expected $expected"
        incr ::failures
    } else {
        puts "eco_repeat test: pass $label"
    }
}

# A taken name is refused, a free one is not
set some_inst [lindex [$block getInsts] 0]
set some_net [lindex [$block getNets] 0]
expect_error 186 {require_free_name [$some_inst getName]} "a cell's name is taken"
expect_error 186 {require_free_name [$some_net getName]} "a net's name is taken"
expect_equal [catch {require_free_name test_free_name_1}] 0 "a free name"

# A cell named as a net is found, and a cell of its own name is not
set clash_net [add_net test_clash]
set clash_cell [add_cell test_clash BUFx2_ASAP7_75t_R [list A $clash_net]]
expect_error 187 {require_distinct_names [list $clash_cell]} "a cell named as a net"
set own_cell [add_cell test_own_cell BUFx2_ASAP7_75t_R [list A $clash_net]]
expect_equal [catch {require_distinct_names [list $own_cell]}] 0 "a cell of its own name"

# Points along x first, then y, and along y first
expect_equal [path_points {0 0} {300 300} 2 x] {{200 0} {300 100}} "two points x first"
expect_equal [path_points {0 0} {300 300} 2 y] {{0 200} {100 300}} "two points y first"
expect_equal [path_points {300 300} {0 0} 1 x] {{0 300}} "one point back x first"

# A point deep inside an outline goes back along the path until it is
# within the limit of its edge; one within the limit stays
set outlines {{0 0 100000 100000}}
expect_equal [depth_inside {50000 10000} $outlines] 10000 "depth near an edge"
expect_equal [depth_inside {95000 50000} $outlines] 5000 "depth near the east edge"
expect_equal [depth_inside {150000 10000} $outlines] 0 "depth outside"
expect_equal [point_off_blocks {-5000 10000} {150000 10000} 55000 x $outlines 25000] {50000 10000} "a point near an edge stays"
expect_equal [point_off_blocks {-5000 50000} {150000 50000} 55000 x $outlines 25000] {25000 50000} "a deep point goes back"

# A chain of two buffers takes the given load and leaves the other
set net [add_net test_chain]
set driver [add_cell test_chain_driver BUFx2_ASAP7_75t_R [list Y $net]]
set near [add_cell test_chain_near BUFx2_ASAP7_75t_R [list A $net]]
set far [add_cell test_chain_far BUFx2_ASAP7_75t_R [list A $net]]
set buffers [repeat_net $net [list [$far findITerm A]] BUFx4f_ASAP7_75t_R test_chain_repeater {{1000 1000} {2000 1000}}]
expect_equal [llength $buffers] 2 "two buffers"
expect_equal [[[$far findITerm A] getNet] getName] test_chain_repeater_2_net "the far load behind the chain"
expect_equal [[[$near findITerm A] getNet] getName] test_chain "the near load on the driver"
expect_equal [[[[lindex $buffers 0] findITerm A] getNet] getName] test_chain "the chain on the driver"
expect_error 186 {repeat_net $net {} BUFx4f_ASAP7_75t_R test_chain_repeater {{0 0}}} "a chain of a taken name"

if {$failures} {
    puts "eco_repeat test: $failures failed"
    exit 1
}
puts "eco_repeat test: all passed"
