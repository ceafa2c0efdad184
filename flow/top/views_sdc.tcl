set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
set design edinara_djt

define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach library $::env(VIEW_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEW_ODB)
foreach corner {slow typ fast} {
  read_spef -corner $corner $views/${design}_$corner.spef
}

# The port budgets count from the register nearest the mean clock arrival at
# every corner, which is found on the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $views/${design}_$mode.sdc
puts "VIEWS sdc $mode done"
