# Self-test of the timing-model rewrite in flow/timing_views.tcl, in plain
# tclsh
#
# The gaps that view_gaps takes from the timer are given by hand. Each case
# runs view_early_late on a small model and checks the
# lines that come out, or that a model which the rewrite cannot read stops
# it with an error.
#
# usage: tclsh tests/views/test_timing_views.tcl

set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow timing_views.tcl]
source [file join $root flow view_tree_path.tcl]

set model {library("m") {
  cell("m") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          index_1("1.00000,  2.00000");
          values("5.00000,6.00000");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  2.00000");
          values("100.00000,110.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000,  2.00000");
          values("7.00000,8.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000,  2.00000");
          values("90.00000,95.00000");
        }
        fall_transition(template_1) {
          index_1("1.00000,  2.00000");
          values("6.00000,7.00000");
        }
      }
    }
  }
}}

proc gaps {} {
  set ::view_gaps [dict create q,rise,1.00000 4.0 q,rise,2.00000 5.0 q,fall,1.00000 3.0 q,fall,2.00000 2.5]
  set ::view_worst 0.0
  set ::view_worst_pin ""
  set ::view_wide {}
}

set failures 0
proc expect {name condition} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $name"
  } else {
    puts "FAIL $name"
    incr ::failures
  }
}
proc expect_error {name script pattern} {
  if {[catch {uplevel 1 $script} message]} {
    if {[string match $pattern $message]} {
      puts "PASS $name (error: $message)"
      return
    }
    puts "FAIL $name: error '$message' is not '$pattern'"
  } else {
    puts "FAIL $name: no error"
  }
  incr ::failures
}

set lines [split $model \n]

# Early and late: the output's group twice, marked, early tables lowered
gaps
lassign [view_early_late [view_walk $lines] clk] out doubled
set text [join $out \n]
expect "early and late: one group doubled" {$doubled == 1}
expect "early and late: two groups at q" {[regexp -all {timing_type : rising_edge;} $text] == 2}
expect "early and late: late group marked and kept" {[regexp {sdf_cond : "late";\n\s*cell_rise\(template_1\) \{\n[^\n]*\n\s*values\("100.00000,110.00000"\);} $text]}
expect "early and late: early group marked and lowered" {[regexp {sdf_cond : "early";\n\s*cell_rise\(template_1\) \{\n[^\n]*\n\s*values\("96.00000,105.00000"\);} $text]}
expect "early and late: early fall lowered by 3 and 2.5 ps" {[string first {values("87.00000,92.50000");} $text] >= 0}
expect "early and late: transitions and constraints kept" {[string first {values("7.00000,8.00000");} $text] >= 0
  && [string first {values("5.00000,6.00000");} $text] >= 0}
expect "early and late: worst gap 5 ps at q" {$::view_worst == 5.0 && $::view_worst_pin eq "q"}
expect "early and late: setup group kept once" {[regexp -all {setup_rising} $text] == 1}
expect "early and late: 22 lines more (a 20-line group and two marks)" {[llength $out] == [llength $lines] + 22}
expect "early and late: braces balance" {[regexp -all {\{} $text] == [regexp -all {\}} $text]}

# A second clock's group is doubled only when that clock is named
gaps
set pclk_lines [split [string map {{related_pin : "clk";
        timing_type : rising_edge;} {related_pin : "pclk";
        timing_type : rising_edge;}} $model] \n]
lassign [view_early_late [view_walk $pclk_lines] {clk pclk}] out doubled
expect "early and late: pclk group doubled when named" {$doubled == 1}
expect_error "early and late: no clock-to-output group for clk alone" {
  view_early_late [view_walk $pclk_lines] clk
} "views: no clock-to-output group found"

# Models that the rewrite cannot read stop it
gaps
dict unset ::view_gaps q,fall,2.00000
expect_error "a load without a gap" {view_early_late [view_walk $lines] clk} "views: no early arrival at q (fall, 2.00000 fF)"
gaps
dict set ::view_gaps q,rise,1.00000 -1.0
expect_error "an early arrival after the late one" {view_early_late [view_walk $lines] clk} "views: q reads its early arrival after its late one*"
gaps
set short [split [string map {{values("100.00000,110.00000");} {values("100.00000");}} $model] \n]
expect_error "a table with fewer values than loads" {view_early_late [view_walk $short] clk} "views: q cell_rise has 1 values for 2 loads"
gaps
set untyped [split [string map {{timing_type : rising_edge;} {timing_type : combinational;}} $model] \n]
expect_error "a clock group without an edge type" {view_early_late [view_walk $untyped] clk} "views: a clock-to-output group of q has 0 edge types*"
gaps
expect_error "a model that ends inside a group" {view_early_late [view_walk [lrange $lines 0 end-5]] clk} "views: the model ends inside a timing group"

# Input constraints raised to the timed ones (view_raise_checks). The first
# model's setup check is a table, which the rewrite refuses; this model's
# are scalars, as write_timing_model gives them at one input slew.
set scalar_model {library("m") {
  cell("m") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("5.00000");
        }
        fall_constraint(scalar) {
          values("4.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("20.00000");
        }
        fall_constraint(scalar) {
          values("21.00000");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  2.00000");
          values("100.00000,110.00000");
        }
      }
    }
  }
}}
set scalar_lines [split $scalar_model \n]
set timed [dict create d,setup,rise 7.5 d,setup,fall 3.0 d,hold,rise 44.0 d,hold,fall 21.0]
lassign [view_raise_checks $scalar_lines $timed] out raised rise rise_pin
set text [join $out \n]
expect "input checks: two of four raised" {$raised == 2}
expect "input checks: setup rise raised to 7.5 ps" {[string first {values("7.50000");} $text] >= 0}
expect "input checks: setup fall kept at 4 ps, not lowered to 3" {[string first {values("4.00000");} $text] >= 0
  && [string first {values("3.00000");} $text] < 0}
expect "input checks: hold rise raised to 44 ps" {[string first {values("44.00000");} $text] >= 0
  && [string first {values("20.00000");} $text] < 0}
expect "input checks: hold fall kept at 21 ps" {[string first {values("21.00000");} $text] >= 0}
expect "input checks: largest rise 24 ps at d hold rise" {abs($rise - 24.0) < 1e-9 && $rise_pin eq "d hold rise"}
expect "input checks: clock-to-output tables kept" {[string first {values("100.00000,110.00000");} $text] >= 0}
expect "input checks: same number of lines" {[llength $out] == [llength $scalar_lines]}
expect_error "input checks: a constraint on a table" {view_raise_checks $lines [dict create d,setup,rise 7.5]} \
  "views: d has a setup constraint on a table (template_1), not a scalar"
expect_error "input checks: a check of the model not timed" {
  view_raise_checks $scalar_lines [dict remove $timed d,hold,fall]
} "views: no timed hold constraint for d (fall)"
expect_error "input checks: a timed check the model lacks" {
  view_raise_checks $scalar_lines [dict set timed e,hold,rise 10.0]
} "views: e,hold,rise was timed but the model has no such check"

# A check that the model holds twice, as against two clocks, stops the raise
set twice [split [string map {{timing_type : hold_rising;} {timing_type : setup_rising;}} $scalar_model] \n]
expect_error "input checks: a check held twice" {view_raise_checks $twice [dict create d,setup,rise 7.5 d,setup,fall 3.0]} \
  "views: d has two setup constraints (rise), which one timed value can't raise"

# Each input's clock (view_pick_clock), from its input delay's clock and the
# clocks of the registers that it reaches
expect "input clocks: launched and captured on clk" {[view_pick_clock d {clk clk} {clk clk}] eq "clk"}
expect "input clocks: a reset without an input delay takes its registers' clock" {[view_pick_clock presetn {} pclk] eq "pclk"}
expect "input clocks: an input that reaches no register has none" {[view_pick_clock scan_en clk {}] eq ""}
expect_error "input clocks: registers on two clocks" {view_pick_clock d clk {clk pclk}} \
  "views: d reaches registers on clk, pclk, not on one clock"
expect_error "input clocks: input delays on two clocks" {view_pick_clock d {clk pclk} clk} \
  "views: d reaches registers on clk, pclk, not on one clock"
expect_error "input clocks: launched on one clock, captured on the other" {view_pick_clock d clk pclk} \
  "views: d is launched on clk and reaches registers on pclk"

# Models written at two clock slews merged into one (view_merge_clock_slews)
set clock_model {library("m") {
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  2.00000");
  }
  cell("m") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("TREE");
        }
      }
    }
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("SETUP");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("HOLD");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  2.00000");
          values("RISE");
        }
        rise_transition(template_1) {
          index_1("1.00000,  2.00000");
          values("7.00000,8.00000");
        }
      }
    }
  }
}}
proc clock_model {tree setup hold rise} {
  split [string map [list TREE $tree SETUP $setup HOLD $hold RISE $rise] $::clock_model] \n
}
set slow_clock [clock_model 300.0 5.0 20.0 100.0,110.0]
set fast_clock [clock_model 306.0 3.0 26.0 106.0,116.0]
set setup_tables [list [dict create d,rise {1.0 2.0 4.0}] [dict create d,rise {-1.0 0.0 2.5}]]
set hold_tables [list [dict create d,rise {18.0 15.0}] [dict create d,rise {24.0 21.0}]]
proc merge {models {hold_tables ""} {setup_tables ""} {clock_slews {5 40}}} {
  if {$hold_tables eq ""} {
    set hold_tables $::hold_tables
  }
  if {$setup_tables eq ""} {
    set setup_tables $::setup_tables
  }
  view_merge_clock_slews $clock_slews $models {5 60} $hold_tables {10 20 80} $setup_tables clk
}
lassign [merge [list $slow_clock $fast_clock]] out expanded
set text [join $out \n]
expect "clock slews: four tables take the clock's slew" {$expanded == 4}
expect "clock slews: tree path by the clock's slew" {[regexp {cell_rise\(view_clock\) \{\n\s*index_1\("5.00000, 40.00000"\);\n\s*values\("300.0, 306.0"\);} $text]}
expect "clock slews: clock-to-output by clock slew and load" {[regexp {cell_rise\(view_clock_template_1\) \{\n\s*index_1\("5.00000, 40.00000"\);\n\s*index_2\("1.00000,  2.00000"\);\n\s*values\("100.0, 110.0", "106.0, 116.0"\);} $text]}
expect "clock slews: an equal table kept on its template" {[regexp {rise_transition\(template_1\) \{\n\s*index_1\("1.00000,  2.00000"\);\n\s*values\("7.00000,8.00000"\);} $text]}
expect "clock slews: hold by both slews, the model's value at the fastest edge" {[regexp {rise_constraint\(view_clock_hold_constraint\) \{\n\s*index_1\("5.00000, 40.00000"\);\n\s*index_2\("5.00000, 60.00000"\);\n\s*values\("20.00000, 15.00000", "26.00000, 21.00000"\);} $text]}
expect "clock slews: setup by both slews, the model's value at the limit" {[regexp {rise_constraint\(view_clock_setup_constraint\) \{\n\s*index_1\("5.00000, 40.00000"\);\n\s*index_2\("10.00000, 20.00000, 80.00000"\);\n\s*values\("1.00000, 2.00000, 5.00000", "-1.00000, 0.00000, 3.00000"\);} $text]}
expect "clock slews: four templates added ahead of the model's" {[regexp {lu_table_template\(view_clock\) \{\n\s*variable_1 : input_net_transition;} $text]
  && [regexp {lu_table_template\(view_clock_setup_constraint\) \{\n\s*variable_1 : related_pin_transition;\n\s*variable_2 : constrained_pin_transition;\n[^\n]*\n\s*index_2\("10.00000, 20.00000, 80.00000"\);} $text]
  && [regexp {lu_table_template\(view_clock_hold_constraint\) \{\n\s*variable_1 : related_pin_transition;\n\s*variable_2 : constrained_pin_transition;\n[^\n]*\n\s*index_2\("5.00000, 60.00000"\);} $text]
  && [regexp {lu_table_template\(view_clock_template_1\) \{\n\s*variable_1 : input_net_transition;\n\s*variable_2 : total_output_net_capacitance;\n[^\n]*\n\s*index_2\("1.00000,  2.00000"\);} $text]
  && [string first "lu_table_template(view_clock)" $text] < [string first "lu_table_template(template_1)" $text]}
expect "clock slews: braces balance" {[regexp -all {\{} $text] == [regexp -all {\}} $text]}
expect_error "clock slews: models that differ outside a table" {
  merge [list $slow_clock [lreplace $fast_clock 9 9 "      direction : output;"]]
} "views: the models at the clock slews differ at line 10:*"
set data_arc {{related_pin : "clk";
        timing_type : rising_edge;} {related_pin : "d";
        timing_type : combinational;}}
expect_error "clock slews: a data input's table that differs" {
  merge [list [split [string map $data_arc [join $slow_clock \n]] \n] \
    [split [string map $data_arc [join $fast_clock \n]] \n]]
} "views: q cell_rise (combinational, from d) differs between the clock slews"
expect_error "clock slews: a timed setup row too short" {
  merge [list $slow_clock $fast_clock] "" [list [dict create d,rise {1.0 2.0}] [lindex $setup_tables 1]]
} "views: d (rise) has 2 timed setup values for 3 slews"
expect_error "clock slews: a timed hold row too long" {
  merge [list $slow_clock $fast_clock] [list [lindex $hold_tables 0] [dict create d,rise {1.0 2.0 3.0}]]
} "views: d (rise) has 3 timed hold values for 2 slews"
expect_error "clock slews: an input without timed setup" {
  merge [list $slow_clock $fast_clock] "" [list [dict create] [lindex $setup_tables 1]]
} "views: no timed setup of d (rise) at one of the clock slews"
expect_error "clock slews: an input without timed hold" {
  merge [list $slow_clock $fast_clock] [list [dict create] [lindex $hold_tables 1]]
} "views: no timed hold of d (rise) at one of the clock slews"
expect_error "clock slews: slews that do not rise" {
  merge [list $slow_clock $fast_clock] "" "" {40 5}
} "views: slews 40 5 do not rise"
expect_error "clock slews: one model" {
  merge [list $slow_clock] [lrange $hold_tables 0 0] [lrange $setup_tables 0 0] {5}
} "views: 1 clock slews, 1 models, 1 hold tables and 1 setup tables"
set two_index {template_1 template_2 {variable_1 : total_output_net_capacitance;} {variable_1 : total_output_net_capacitance;
    variable_2 : input_net_transition;}}
expect_error "clock slews: a clock table that differs on a two-index template" {
  merge [list [split [string map $two_index [join $slow_clock \n]] \n] \
    [split [string map $two_index [join $fast_clock \n]] \n]]
} "views: q cell_rise differs between the clock slews on template template_2, which is not one-index"

# Clock tree paths read from a view (view_tree_path), one value or a table
set tree_text [join $out \n]
expect "tree path: a table read between its slews" {abs([view_tree_path $tree_text clk max_clock_tree_path 22.5] - 303.0) < 1e-9}
expect "tree path: a table read beyond its last slew" {abs([view_tree_path $tree_text clk max_clock_tree_path 75.0] - 306.0 - 6.0) < 1e-9}
expect "tree path: one value as it is" {[view_tree_path [join $slow_clock \n] clk max_clock_tree_path 22.5] == 300.0}
expect_error "tree path: an arc that is missing" {view_tree_path $tree_text clk min_clock_tree_path 20} \
  "views: no min_clock_tree_path at pin clk"
expect_error "tree path: a pin that is missing" {view_tree_path $tree_text ck max_clock_tree_path 20} \
  "views: no pin ck in the view"
expect_error "tree path: an arc on a load table" {
  view_tree_path [string map {cell_rise(scalar) cell_rise(template_1)} [join $slow_clock \n]] clk max_clock_tree_path 20
} "views: the max_clock_tree_path arc of clk is neither a value nor a table by slew"

if {$failures} {
  puts "timing views self-test: $failures failed"
  exit 1
}
puts "timing views self-test: all passed"
