# ============================================================================
# pdn.tcl
# Power grid of qar_top and its slice landings
# ============================================================================

set out $::env(TOP_OUT)
set_thread_count $::env(THREADS)

read_db $out/floorplan.odb
foreach lib $::env(TOP_SS_LIBS) {
  read_liberty $lib
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_h [expr {double([[$block getDieArea] dy]) / $dbu}]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# M7 straps run over the whole die and land on the slices' M6 straps, so each
# net lands every 5.4 um. At 10.8 um the slice's own IR run read up to 9.8 mV
# (1.4%) at its west macro, where the M6 straps carry the macro's current
# between landings; at 5.4 um the macros read 5.9 mV or less. They are
# vertical, so a slice placed MX sees the same straps as one placed R0.
# pdngen counts an offset from the core's edge to a strap's centre. The M8
# offset centres a strap on the die's horizontal centre line (the spine's),
# so the grid maps onto itself, net for net, under MX.
#
# Signals stop at M7, so M8 and M9 belong to the grid. The first full
# sign-off run read 12.7% of static drop on VDD with straps of 1.6 um every
# 21.6 um on each net: a bump between two M8 straps sent up to 20 mA along
# 10 um of its M9 strap. Each net's M8 and M9 straps now run every 5.4 um,
# so a bump's pad (16.2 um, see flow/top/feed_points.tcl) covers three of its
# M9 straps and crosses three of its M8 straps. The straps are 1.6 um wide,
# under the kit's 2 um limit, and 1.1 um apart, over its 1 um spacing for
# wide metal.
set m7_pitch 5.4
set m8_pitch 5.4
set m9_pitch 5.4
set m7_width 0.544
set wide     1.6
set m8_offset [expr {fmod($die_h / 2.0 - $core_y0, $m8_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $wide -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2.0 - $wide}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $wide -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2.0 - $wide}] -offset 2.7

# pdngen's default via arrays break the deck's cut spacing above M6, so V6
# and V8 get explicit cut pitches. In the core grid's stacks from M2 to M7,
# V6 came 34 nm apart against the deck's 45 nm (V6.S.1-2-3, 65,277 cuts in
# the first full sign-off run); the pitch of 78 nm applies to every cut of
# the stack and leaves 46 nm.
#
# Run 12's router was stopped by the kernel for want of memory (49 GB at its
# ninth pass, against 38.9 GB at most in run 11). Its region queries held
# 1,054,725 V7 and 1,406,300 V8 cuts: with straps every 5.4 um, each of
# some 7,300 crossings of a net took a full array (7 by 21 cuts on V7, 14 by
# 14 on V8). Three by three cuts a crossing carry the current: about
# 0.3 mA a crossing on V7 over a slice and 2 mA on V8 under a bump, through
# 0.9 and 0.7 ohm.
#
# The rails overlap along their whole length, and the connection holds 4.2
# million cuts, two thirds of the router's fixed shapes. At four times the
# smallest cut pitch each cut got a pad of its own along the M2 rail, and
# the router's first five passes in run 14a ended with 25,686 to 4,620
# markers, most of them M2 end-of-line keep-outs and M3 shorts, where run 13
# had 15,127 to 57, so the arrays stay continuous.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -max_rows 3 -max_columns 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114} -max_rows 3 -max_columns 3

define_pdn_grid -macro -name slices -cells qar_slice -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). The values are the extraction rules' own.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

# ----------------------------------------------------------------------------
# Landings
# ----------------------------------------------------------------------------

# Every slice must be reached on both nets by M6 to M7 vias over its own
# outline.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qar_slice"} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set landings 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6"} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          incr landings
        }
      }
    }
    puts [format "%-22s %s %5d M6-M7 landings" [$inst getName] $net_name $landings]
    if {$landings == 0} {
      error "[$inst getName] has no $net_name landing"
    }
  }
}

write_db $out/pdn.odb
