# ============================================================================
#  4_power.tcl
#  Rails, M9 straps, SRAM supplies
# ============================================================================

source flow/common.tcl
load_stage 3_macros

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
#  Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the block's supply pins. M2 rails run parallel to M8, so
# they reach the grid through stacks to M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_space \
    -pitch $m9_pitch -offset $m9_offset

# Vias above M6 keep the cut pitch of the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $upper_cut_pitch

# ----------------------------------------------------------------------------
#  SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply stripes run on M4 in the direction of M8, so every M9 strap
# that crosses an SRAM joins each of its stripes by a stack. No M8 strap runs
# over the row, because a strap of the other net would cut those stacks and
# leave only a few of them to carry the whole SRAM current.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $upper_cut_pitch

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_power
