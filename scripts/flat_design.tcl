# Flat sta session of the whole block, or of one slice alone, at one corner

source flow/kit.tcl

set flat_failures 0

proc flat_result {ok message} {
  global flat_failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr flat_failures
  }
}

proc flat_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Every input must be there before anything is read
proc flat_require {files} {
  set missing 0
  foreach file $files {
    if {![file isfile $file]} {
      flat_result 0 "input $file is missing"
      incr missing
    }
  }
  if {$missing} {
    exit 1
  }
}

# Liberty of one corner: every Vt, since repair may use LVT and SLVT, and
# the macros' typical view
proc flat_read_libraries {corner} {
  global kit_macro_libs
  set kit_corner [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {R L SL} {
    foreach lib [kit_std_libs $kit_corner $vt] {
      read_liberty $lib
    }
  }
  foreach lib $kit_macro_libs {
    read_liberty $lib
  }
}

proc flat_leaf_count {pattern} {
  return [llength [get_cells -quiet -hierarchical $pattern]]
}

# Both netlists, linked at the top, with the top's parasitics and each
# slice copy's own. A slice that stays a black box fails the session.
proc flat_load_block {corner top_netlist slice_netlist top_spef slice_spef} {
  flat_require [list $top_netlist $slice_netlist $top_spef $slice_spef]
  flat_read_libraries $corner
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design rtb_top

  set missing 0
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set count [llength [get_cells -quiet $slice/*]]
    if {$count == 0} {
      flat_result 0 "$slice is not linked to the slice netlist"
      incr missing
    }
  }
  if {$missing} {
    exit 1
  }

  read_spef $top_spef
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $slice_spef
  }

  set ::clock_tree_built 1
  read_sdc flow/rtb_top.func.sdc
}

proc flat_load_slice {corner slice_netlist slice_spef} {
  flat_require [list $slice_netlist $slice_spef]
  flat_read_libraries $corner
  read_verilog $slice_netlist
  link_design rtb_slice
  read_spef $slice_spef
  set ::clock_tree_built 1
  read_sdc flow/rtb_slice.func.sdc
}

# Driven nets without parasitics must be none. Unconnected outputs, such as
# unused macro data bits, have no net and are left out.
proc flat_check_parasitics {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    flat_result 0 "parasitic annotation report not understood: [string range $text 0 200]"
    return
  }
  set partial 0
  regexp {Found (\d+) partially unannotated drivers} $text -> partial
  set missing 0
  set examples {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    # A port's net carries the port's name in these netlists
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set nets [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set nets [get_nets -quiet $name]
    } else {
      flat_result 0 "unannotated driver $name not found in the netlist"
      return
    }
    set loads 0
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
      incr missing
      if {[llength $examples] < 3} {
        lappend examples $name
      }
    }
  }
  flat_result [expr {$missing == 0 && $partial == 0}] \
    "parasitics: $missing loaded drivers without and $partial partly without parasitics (limit 0; $listed listed, unloaded ones left out) $examples"
}
