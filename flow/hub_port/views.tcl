# ==========================================================================
# views.tcl : abstract, timing view, netlist and parasitics
# ==========================================================================
source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)

# One corner per session, so that each view gets its own corner's
# clock-to-output delays.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
file mkdir $views

# --------------------------------------------------------------------------
# Design and parasitics
# --------------------------------------------------------------------------
set libraries [dict get [dict create \
  slow    $::env(SLOW_LIB_FILES) \
  typical $::env(TC_NLDM_LIB_FILES) \
  fast    $::env(FAST_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(STAGE_INPUT)
source $::env(SET_RC_TCL)

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
set spef [file join $views hub_port.spef]
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(STAGE_INPUT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# write_timing_model counts a clock port's driving cell into every arc, so
# the view is timed from the functional SDC with the driving cell on data
# inputs alone. The loop latency of CLK_D2 and CLK_D4 is the top's to time
# through clk_d2_out and clk_d4_out, so every source latency is zeroed.
#
# write_timing_model writes each setup and hold check as a scalar, taken at
# the slew on the data input. In run R2 the top drove a partition input
# with up to 300 ps of slew into a hold delay cell, which flat timing then
# gave 320 ps at SS, and flat setup read -74.0 ps where the views, at the
# driving cell's 15 ps, read +1.5 ps. Run R3 took every setup check at
# 100 ps instead and read -13.4 ps on a pin that the top drove with 16.5 ps,
# where flat timing read +24.1 ps. Each setup check is therefore a table of
# the data input's slew, from two sessions of the same corner: this one at
# sharp_slew and a second one (VIEW_VARIANT=input_slew) at input_slew. Each
# data input gets input_slew as its max_transition, so that the top stays
# inside the table. The hold checks keep the sharp slew, the harder case
# for hold.
set sharp_slew 15.0
set input_slew 100.0
set variant [expr {[info exists ::env(VIEW_VARIANT)] ? $::env(VIEW_VARIANT) : ""}]
set sdc_text [read [set channel [open $::env(SDC_FUNC)]]]
close $channel
if {$variant eq "input_slew"} {
  set slew $input_slew
  set view_sdc [file join $views variants hub_port_view_input_slew.sdc]
} elseif {$variant eq ""} {
  set slew $sharp_slew
  set view_sdc [file join $views hub_port_view.sdc]
} else {
  error "unknown VIEW_VARIANT $variant"
}
set drivers [regsub -all -line {^set_driving_cell .*\[all_inputs\]$} $sdc_text \
  "set_input_transition $slew \[all_inputs -no_clocks\]" sdc_text]
if {$drivers != 1} {
  error "expected one set_driving_cell on all_inputs in $::env(SDC_FUNC), found $drivers"
}
file mkdir [file dirname $view_sdc]
set channel [open $view_sdc w]
puts -nonewline $channel $sdc_text
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [get_clocks {CLK_D2 CLK_D4}]

# With generated clocks on the clock outputs, write_timing_model gives
# clk_d2_out and clk_d4_out arcs from themselves alone. Without them the
# arcs start at clk_core, so the top's generated clocks there get the
# divider gates' latency.
delete_generated_clock [get_clocks {CLK_D2_OUT CLK_D4_OUT}]

# --------------------------------------------------------------------------
# Divided-clock insertion after the clock pins
# --------------------------------------------------------------------------
# The top counts its PCS ports from the partition's CLK_D4 registers, which
# it can't see, so it adds their mean arrival after the clk_d4 pin. With no
# source latency, the arrival at a register is that insertion.
set insertion {}
foreach {clock port} {CLK_CORE clk_core CLK_D2 clk_d2 CLK_D4 clk_d4} {
  set sum 0.0
  set pins [all_registers -clock $clock -clock_pins]
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]}]
  }
  set inside [expr {$sum / (2 * [llength $pins])}]
  dict set insertion $port $inside
  puts [format "insertion %s %s: registers %.1f ps after %s" $corner $clock $inside $port]
}

# --------------------------------------------------------------------------
# Timing view
# --------------------------------------------------------------------------
set slew_liberty [file join $views variants hub_port_${corner}_input_slew.lib]
if {$variant eq "input_slew"} {
  write_timing_model -library_name hub_port_$corner -cell_name hub_port $slew_liberty
  puts "saved $slew_liberty"
  exit
}
set liberty [file join $views hub_port_$corner.lib]
write_timing_model -library_name hub_port_$corner -cell_name hub_port $liberty
puts "saved $liberty"

# Setup checks as tables of the data input's slew from the two models, and
# input_slew as each data input's max_transition. The two models must
# differ in their numbers alone.
if {![file exists $slew_liberty] || [file mtime $slew_liberty] < [file mtime $::env(STAGE_INPUT)]} {
  error "the input-slew model $slew_liberty is missing or older than $::env(STAGE_INPUT)"
}
set sharp [split [read [set channel [open $liberty]]] "\n"]
close $channel
set slewed [split [read [set channel [open $slew_liberty]]] "\n"]
close $channel
if {[llength $sharp] != [llength $slewed]} {
  error "$liberty and $slew_liberty differ in length"
}
set template view_input_slew
set index [format {index_1("%.1f, %.1f");} $sharp_slew $input_slew]
set out {}
set kind ""
set group ""
set merged 0
set limited 0
set templates 0
foreach line $sharp other $slewed {
  if {[regsub -all {[-0-9.]+} $line # ] ne [regsub -all {[-0-9.]+} $other # ]} {
    error "$liberty and $slew_liberty differ beyond their numbers: '$line' against '$other'"
  }
  if {[string match "*timing() \{*" $line]} {
    set kind ""
  }
  if {!$templates && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
    lappend out "${indent}lu_table_template($template) \{" \
      "${indent}  variable_1 : constrained_pin_transition;" "${indent}  $index" "${indent}\}"
    incr templates
  }
  regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> group
  regexp {timing_type : (\w+)} $line -> kind
  if {$kind eq "setup_rising"} {
    if {[regexp {^(\s*(?:rise|fall)_constraint\()scalar(\) \{)$} $line -> head tail]} {
      set line "$head$template$tail"
    } elseif {[regexp {^(\s*)values\("([-0-9.]+)"\);$} $line -> indent value]} {
      if {![regexp {^\s*values\("([-0-9.]+)"\);$} $other -> value_slewed]} {
        error "no scalar setup check in $slew_liberty for '$line': '$other'"
      }
      lappend out "$indent$index"
      set line [format {%svalues("%s, %s");} $indent $value $value_slewed]
      incr merged
    } elseif {[string match "*_constraint(*" $line]} {
      error "setup check of an unexpected form in $liberty: '$line'"
    }
  }
  lappend out $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && ![string match clk* $group]} {
    lappend out [format "%smax_transition : %.1f;" $indent $input_slew]
    incr limited
  }
}
if {!$merged || !$limited || $templates != 1} {
  error "no setup check ($merged), data input ($limited) or template ($templates) found in $liberty"
}
set channel [open $liberty w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "setup checks as tables of $sharp_slew and $input_slew ps of input slew: $merged tables; max_transition on $limited data inputs"

# write_timing_model leaves out set_timing_derate, so its setup and hold
# arcs came out 5% of the inner data and clock paths kinder than flat
# timing (34 ps on the tx_ bus). The top derates the view's delay arcs
# itself, but not its checks. Each check is therefore made harder by 5% of
# the data path D and the register's clock insertion C after the clock
# pin. The data path is taken back from the check, with the register's
# own setup or hold time left out: D = V + C for setup and D = C - V for
# hold, so setup becomes V + 0.05 (V + 2C) and hold V + 0.05 (2C - V).
set ocv 0.05
set text [read [set channel [open $liberty]]]
close $channel
set out {}
set related ""
set kind ""
set derated 0
foreach line [split $text "\n"] {
  if {[string match "*timing() \{*" $line]} {
    set kind ""
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : (\w+)} $line -> kind
  if {[regexp {^(\s*values\(")([-0-9., ]+)("\);)$} $line -> head values tail]
      && $kind in {setup_rising hold_rising}} {
    if {![dict exists $insertion $related]} {
      error "no insertion for the check's clock pin $related"
    }
    set inside [dict get $insertion $related]
    set harder {}
    foreach value [split [string map {" " ""} $values] ,] {
      if {![string is double -strict $value]} {
        error "check value '$value' of $related in $liberty is not a number"
      }
      if {$kind eq "setup_rising"} {
        set value [expr {$value + $ocv * ($value + 2 * $inside)}]
      } else {
        set value [expr {$value + $ocv * (2 * $inside - $value)}]
      }
      lappend harder [format %.5f $value]
    }
    set line "$head[join $harder {, }]$tail"
    incr derated
  }
  lappend out $line
}
if {$derated == 0} {
  error "no setup or hold check found in $liberty"
}
set channel [open $liberty w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "derated $derated check values in $liberty"

# Arcs of each clock pin, by the port groups that they time
set text [read [set channel [open $liberty]]]
close $channel
set arcs {}
foreach block [lrange [split [regsub -all {\n    (pin|bus)\(} $text "\x01("] "\x01"] 1 end] {
  regexp {^\("([^"]+)"\)} $block -> port
  set group [expr {[string match clk* $port] ? $port : [regsub {_.*} $port {_}]}]
  foreach {-> clock} [regexp -all -inline {related_pin : "([^"]+)"} $block] {
    dict set arcs $clock $group 1
  }
}
dict for {clock groups} $arcs {
  puts "arcs from $clock: [lsort [dict keys $groups]]"
}

# --------------------------------------------------------------------------
# Abstract and netlist
# --------------------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views hub_port.lef]
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $views hub_port.v]
  puts "saved abstract, netlist and parasitics in $views"
}
