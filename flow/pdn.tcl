# Power grid, ending in the M6 straps that are the block's supply pins

source flow/common.tcl
load_design $::env(INPUT)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: their M4 supply pins meet the M5 straps that cross them. The
# rails run up to each macro, since its halo holds rows for buffers.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend masters [$master getName]
  }
}
# The register files draw the most current for their width: with only the
# core grid's one or two VDD straps across each, sign-off's static drop was
# 1.35% at g_rf[1] in slice-10b (limit 1%). They get their own M5 straps at
# a fifth of the core pitch, joined to the M6 straps above.
set masters [lsort -unique $masters]
set regfiles [lsearch -all -inline -glob $masters fakeregfile*]
set others [lsearch -all -inline -not -glob $masters fakeregfile*]
if {[llength $regfiles]} {
  define_pdn_grid -name regfiles -macro -cells $regfiles \
    -halo {0 0 0 0} -voltage_domains CORE
  add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
  add_pdn_connect -grid regfiles -layers {M4 M5}
  add_pdn_connect -grid regfiles -layers {M5 M6}
}
define_pdn_grid -name macros -macro -cells $others \
  -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Rails along a macro's edge. A macro's origin sits on a row boundary, so
# the M2 rail there runs 9 nm into the macro along its whole width, and
# sign-off found 7 shorts of VSS to SRAMs' M2 obstructions in slice-10b
# (14 such overlaps in its grid). The M2 rail is cut back to 0.1 um clear
# of each macro it enters, with the vias from M1 under the cut; the M1
# rail stays and keeps the row below the macro connected.
set block [ord::get_db_block]
set clear [ord::microns_to_dbu 0.1]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}
proc shape_box {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}
proc supply_overlaps {block macro_boxes layers} {
  set found {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} {
          continue
        }
        foreach macro $macro_boxes {
          if {[overlaps [shape_box $shape] $macro]} {
            lappend found [list $net [shape_box $shape]]
          }
        }
      }
    }
  }
  return $found
}
set trimmed 0
set vias_removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set rails {}
    set vias {}
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        lappend vias $shape
      } elseif {[[$shape getTechLayer] getName] eq "M2"} {
        lappend rails $shape
      }
    }
    foreach rail $rails {
      lassign [shape_box $rail] x0 y0 x1 y1
      set cuts {}
      foreach macro $macro_boxes {
        if {[overlaps [list $x0 $y0 $x1 $y1] $macro]} {
          lappend cuts [list [expr {[lindex $macro 0] - $clear}] [expr {[lindex $macro 2] + $clear}]]
        }
      }
      if {![llength $cuts]} {
        continue
      }
      set layer [$rail getTechLayer]
      set type [$rail getWireShapeType]
      set pieces {}
      set start $x0
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut c0 c1
        if {$c0 > $start} {
          lappend pieces [list $start [expr {min($c0, $x1)}]]
        }
        set start [expr {max($start, $c1)}]
      }
      if {$start < $x1} {
        lappend pieces [list $start $x1]
      }
      foreach via $vias {
        lassign [shape_box $via] v0 w0 v1 w1
        foreach cut $cuts {
          lassign $cut c0 c1
          if {$v1 > $c0 && $v0 < $c1 && $w1 > $y0 && $w0 < $y1} {
            odb::dbSBox_destroy $via
            incr vias_removed
            break
          }
        }
      }
      odb::dbSBox_destroy $rail
      foreach piece $pieces {
        lassign $piece p0 p1
        odb::dbSBox_create $swire $layer $p0 $y0 $p1 $y1 $type
      }
      incr trimmed
    }
  }
}
puts "M2 rails cut back from macros: $trimmed, vias under the cuts removed: $vias_removed"
set left [supply_overlaps $block $macro_boxes M2]
if {[llength $left]} {
  error "M2 supply shapes still overlap macros: [lrange $left 0 4]"
}

write_db $out_dir/2_pdn.odb
