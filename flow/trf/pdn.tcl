# ============================================================================
# pdn.tcl                  power grid of the top level
# ============================================================================
# Rails on M1 and M2, M5 and M6 straps in the spine, channels and margins,
# and minimum-width M7 supply wires on free tracks over the whole die. The
# M7 wires are the top's supply pins and land on the partitions' M6 straps.

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M7 supply tracks
# ----------------------------------------------------------------------------
# M7 tracks stand 0.064 um apart from x = 0.016 um. Every third track is
# reserved, so a pair is placed every 84 tracks (5.376 um), VDD and VSS 42
# tracks apart, which keeps both on the same free phase. The first VDD wire
# takes the first free track inside the core. The grid counts a strap's
# offset to its centre line.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set track_origin 0.016
set track_pitch  0.064
set reserved     $::env(TRF_M7_RESERVED_PHASE)
set first [expr {int(ceil(($core_x + 0.016 - $track_origin) / $track_pitch))}]
while {$first % 3 == $reserved} {
    incr first
}
set m7_width   0.032
set m7_offset  [expr {$track_origin + $first * $track_pitch - $core_x}]
set m7_pitch   [expr {84 * $track_pitch}]
set m7_spacing [expr {42 * $track_pitch - $m7_width}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Straps that would cross a partition are left out by the grid, since the
# partitions block M1 to M6.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset [format %.3f $m7_offset]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition's supply pins are its M6 straps. The M7 wires of the core
# grid cross them, so the grid only adds the cuts.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells trf_bank \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}
