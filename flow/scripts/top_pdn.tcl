# ---------------------------------------------------------------------------
# top_pdn.tcl  Power grid of rfe_top from M1 to M9
# ---------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)

read_db $build_dir/2_floorplan.odb

# ---- Supplies -------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid ------------------------------------------------------------

# The M9 straps are the block's supply pins, fed at the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and M5 straps in the spine and margin rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 and M7 straps cross every partition's M5 supply pins and the spine
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 2.0

# M8 and M9 mesh over the whole die, one strap of each rail every 10 um, so
# that every 16 um bump pad covers at least one strap of its own rail
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default V6 and V8 arrays break the via spacing rules of the kit's deck,
# so both cut pitches are set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---- Partition grids ------------------------------------------------------

# The partitions bring their supplies up as M5 straps, which the M6 straps
# above join.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rfe_channel \
  -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

# ---- Checks ---------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
