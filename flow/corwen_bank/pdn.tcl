# ============================================================================
# pdn.tcl : bank power grid, M1 to M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The M6 straps are the partition's supply pins, which the top joins from M8
# through landing pads on M7. The grid itself ends on M6.
define_pdn_grid -name bank -voltage_domains CORE -pins M6

add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The cells' drop is mostly along the 18 nm rails between M5 pairs. In run
# R25 it reached 0.416% on VSS (limit 0.4%) over the whole partition, not at
# one place, so the M5 pairs stand 2.7 um apart, half the M6 pitch.
add_pdn_stripe -grid bank -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAMs' supply pins are M4 bars across their full width, 0.096 um
# tall on a 1.536 um pitch. The bank's 5.4 um M5 pitch put only two straps
# over each SRAM, and at the payload SRAM one of the VSS pair fell 0.02 um
# west of its bars. With the SRAMs' Liberty power (5.5 mW for the payload
# SRAM, 2.8 mW for a tag SRAM) the drop from the M6 pins to the payload
# SRAM was 0.82% on VDD and 1.21% on VSS, nearly all of it in the few M4-M5
# and M5-M6 vias. Each SRAM therefore gets its own M5 pairs inside its bars,
# joined to every bar below and to every M6 strap above. On a 1.08 um pitch
# the payload SRAM's own drop fell to 0.30%, and on 0.72 um to 0.22%, which
# leaves room for the cells around it within the partition's 0.4%. The tag
# SRAMs, 42 um tall with 56 bars a rail, drop 0.06% on the 1.08 um pitch.
set sram_halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]

define_pdn_grid -name payload -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo $sram_halo
add_pdn_stripe -grid payload -layer M5 -width 0.12 -spacing 0.072 -pitch 0.72 -offset 0.3
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}

define_pdn_grid -name tag -voltage_domains CORE -macro -cells fakeram7_256x34 -halo $sram_halo
add_pdn_stripe -grid tag -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}
