proc from_environment {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set flow_build [from_environment FLOW_BUILD build/flow]
set results $flow_build/orfs/results/asap7/lar_router/base
set views [from_environment VIEWS $flow_build/views]
set origin [from_environment VIEWS_ORIGIN "an unrecorded commit"]
set corner [from_environment CORNER typical]
set work $views/log

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# LIBRARIES
# One corner a session: with several loaded, a model's fast arcs can take the slow corner's clock to output.
# The macro has a typical view only, which serves every corner.
set tag [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $results/6_final.odb

# PARASITICS
# ASAP7 has one set of extraction rules, so the three corners' files hold the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/lar_router_$corner.spef
read_spef $views/lar_router_$corner.spef

# CONSTRAINTS
# The model is written without a driving cell on the clock ports, whose delay would otherwise stand in every
# arc of the model. The model writer sets port delays of its own, so the port budgets are read against the
# clock edge alone, which spares the search for the tree's mean arrival.
set constraints [read_text $views/lar_router_func.sdc]
if {[regsub {(\nset_driving_cell [^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints] != 1} {
  error "Views: no single set_driving_cell on all inputs in $views/lar_router_func.sdc"
}
write_text $work/lar_router_func_model.sdc $constraints
set ::clock_tree_built 0
read_sdc $work/lar_router_func_model.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name lar_router_$corner -cell_name lar_router $work/lar_router_$corner.lib

# FIGURES ON THE MACRO VIEW
# A port arc, or a clock's minimum period, whose worst path starts or ends at a macro pin rests on the macro's
# typical view.
proc at_macro {pin} {
  if {[catch {get_property [get_property $pin instance] ref_name} cell]} {
    return 0
  }
  expr {$cell eq "fakeregfile_128x64"}
}
proc any_at_macro {pins} {
  foreach pin $pins {
    if {[at_macro $pin]} {
      return 1
    }
  }
  return 0
}
proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}
proc through_macro {path} {
  expr {$path ne "" && ([at_macro [get_property $path startpoint]] || [at_macro [get_property $path endpoint]])}
}

set typical_only {}
foreach port [all_inputs -no_clocks] {
  if {[any_at_macro [get_fanout -from $port -endpoints_only]]} {
    foreach side {max min} check {setup hold} {
      if {[through_macro [worst_path -from $port -path_delay $side]]} {
        lappend typical_only "[get_full_name $port] $check"
      }
    }
  }
}
foreach port [all_outputs] {
  if {[any_at_macro [get_fanin -to $port -startpoints_only]]} {
    foreach side {max min} check {"clock to output" "early clock to output"} {
      if {[through_macro [worst_path -to $port -path_delay $side]]} {
        lappend typical_only "[get_full_name $port] $check"
      }
    }
  }
}

# Without port delays, the worst path of a clock's own group is the one that sets its minimum period.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
foreach clock [all_clocks] {
  if {[through_macro [worst_path -from $clock -to $clock -path_delay max]]} {
    lappend typical_only "[get_name $clock] minimum period"
  }
}
puts "Views: [llength [get_cells -filter "ref_name == fakeregfile_128x64"]] macros with a typical view only, worst path\
  at a macro pin for [expr {[llength $typical_only] ? [join $typical_only {, }] : "no port arc or minimum period"}]"

# The model's comment tells where it comes from and what rests on the macro's typical view.
set note "Written by make views from $results/6_final.odb, $origin, with the $tag libraries. The SRAM macros\
  have a typical view only, which serves every corner"
if {[llength $typical_only]} {
  append note ". These figures have their worst path at an SRAM pin and rest on that view: [join $typical_only {, }]"
}
append note ". Setup and hold arcs include the block's on-chip variation derates. Clock to output arcs do not, so\
  the reader's derate applies to them."
set model [read_text $work/lar_router_$corner.lib]
if {[regsub {\n  comment : "[^"\n]*";} $model "\n  comment : \"$note\";" model] != 1} {
  error "Views: no comment line in the timing model"
}
write_text $views/lar_router_$corner.lib $model
file delete $work/lar_router_$corner.lib
puts "Views: timing model lar_router_$corner.lib and parasitics lar_router_$corner.spef"
