# Power grid: M1 and M2 rails, M5 and M6 straps, M7 to an M8 and M9 mesh, straps over the macros
source flow/setup.tcl
load_stage floorplan

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0

# The mesh pitch is a third of the 25 um between the two rails' bumps, so the M9 straps of each net
# still pass under every bump of that net (VDD at x = 10.36 + 50k um, VSS at 32.16 + 50k um).
# M8 is held at 2.0 um by its maximum width.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 8.333 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 8.333 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the kit's cut spacing here (V6 between M6 and M7, V8 between M8 and M9),
# so these two connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# buffer macros
# Their rails are horizontal M4 bars over the whole width, so M5 straps across them join the core's M6.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells {fakeram_256x128} \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

# correlator stores
# Each 32x46 draws about 3.4 mW on 68 um2, so it gets its own stack up to M8: wide M5 straps over
# its M4 bars, then M6 and M7 at twice the core's density.
define_pdn_grid -name stores -voltage_domains CORE -macro -cells {fakeram_32x46} \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid stores -layer M5 -width 0.408 -spacing 0.942 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid stores -layer M6 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid stores -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.6
add_pdn_connect -grid stores -layers {M4 M5}
add_pdn_connect -grid stores -layers {M5 M6}
add_pdn_connect -grid stores -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid stores -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
