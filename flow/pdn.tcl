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

# Rails along a macro's edge. A rail that runs into a macro shorts to its
# obstructions (sign-off found 7 such VSS shorts on M2 in slice-10b, where
# 14 rails ran 9 nm into macros), so the floorplan keeps macro edges off
# the row boundaries and this stage stops on any overlap.
set block [ord::get_db_block]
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
proc supply_overlaps {block macro_boxes layers} {
  set found {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} {
          continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach macro $macro_boxes {
          if {[overlaps $box $macro]} {
            lappend found [list $net [[$shape getTechLayer] getName] $box]
          }
        }
      }
    }
  }
  return $found
}
set left [supply_overlaps $block $macro_boxes {M1 M2}]
if {[llength $left]} {
  error "[llength $left] rail shapes run into macros, for example [lrange $left 0 2]"
}

write_db $out_dir/2_pdn.odb
