# ---------------------------------------------------------------------------
# flat_estimate.tcl  Netlist and placement-estimated SPEF of one level
# ---------------------------------------------------------------------------

source [file dirname [info script]]/level_db.tcl

set database $::env(ESTIMATE_DB)
set output   $::env(ESTIMATE_OUT)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM

if {![file readable $database]} {
  puts "FAIL  no database at $database"
  exit 1
}
file mkdir [file dirname $output]

suppress_message STA 1212

# ---- Libraries and database -----------------------------------------------

# The wire model has one set of layer values, so the SS view serves both
# corners of the flat run.
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt SS]
  }
}

read_db $database

# The SRAMs appear only in the partition
foreach name {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  if {[[ord::get_db] findMaster $name] ne "NULL"} {
    read_liberty $lib_dir/$name.lib
  }
}

# ---- Parasitics and netlist -----------------------------------------------

# Clock wires on M5, as the place stages estimate them
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $output.spef

# Taps have no Liberty view and would link as black boxes
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  if {[cell_class $master] in {physical fill}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $output.v

puts "Wrote $output.v and $output.spef from [file tail $database]"
