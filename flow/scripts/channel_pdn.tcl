# ---------------------------------------------------------------------------
# channel_pdn.tcl  Power grid of rfe_channel up to M5
# ---------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)

read_db $build_dir/2_floorplan.odb

# ---- Supplies -------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid ------------------------------------------------------------

# M1 and M2 follow the rails. The M5 straps run over cells and SRAMs alike and
# are the partition's supply pins, because M8 and M9 belong to the top. A pair
# every 5.4 um leaves 95% of M5, the only layer over the banks, for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ---- SRAM grids -----------------------------------------------------------

# The SRAMs carry their supplies on M4 stripes, which the straps above join
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ---- Checks ---------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
