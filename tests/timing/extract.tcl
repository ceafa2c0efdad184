read_db $::env(TIMING_ODB)
set name [[ord::get_db_block] getName]
set out $::env(TIMING_OUT)

# netlist without fill, decap and tap cells
set spacers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {^(POWER|GROUND)$}]
    if {![llength $signals]} { lappend spacers [$master getName] }
  }
}
write_verilog -remove_cells $spacers $out/$name.v

# The routed layout is extracted once with the kit's nominal rules. run.sh
# scales the wire capacitance to each corner from this file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TIMING_RCX_RULES)
write_spef $out/$name.spef
if {![file exists $out/$name.spef]} {
  error "no parasitics were extracted from $::env(TIMING_ODB)"
}
puts "EXTRACTED $name"
